# Top physical flow with the slices as hardened blocks. Included at the end
# of the root Makefile, whose variables it uses.

## Slice views

# The slice's routed database and its extracted parasitics, taken as they
# stand, so these targets never start the slice flow. For an earlier
# database, give SLICE_DB and leave SLICE_SPEF empty: the views then use
# wire estimates from placement.
SLICE_DB ?= $(SLICE)/6_final.odb
SLICE_SPEF ?= $(SLICE)/6_final.spef
SLICE_GDS ?= $(SLICE)/6_final.gds
SLICE_VIEWS := $(SLICE)/abstract
SLICE_LEF := $(SLICE_VIEWS)/rtb_slice.lef
SLICE_LIBS := $(SLICE_VIEWS)/rtb_slice_ss.lib $(SLICE_VIEWS)/rtb_slice_ff.lib
SLICE_VIEW_CORNERS := ss ff tt
ABSTRACT := flow/abstract.tcl $(KIT)

.PHONY: slice-abstract top-floorplan top-pdn top-power-sources top-place top-scan top-cts top-grt top-route top-eco top-hold top-finish top-gds

# One session a view, each with one corner loaded
slice-abstract:
	@$(STAMP) $(SLICE_LEF) $(SLICE_DB) $(ABSTRACT) -- \
	  env INPUT=$(SLICE_DB) OUT_DIR=$(SLICE_VIEWS) VIEW=lef $(OPENROAD) -log $(SLICE_VIEWS)/lef.log flow/abstract.tcl
	@for view in $(SLICE_VIEW_CORNERS); do \
	  $(STAMP) $(SLICE_VIEWS)/rtb_slice_$$view.lib $(SLICE_DB) $(SLICE_SPEF) $(ABSTRACT) flow/rtb_slice.func.sdc -- \
	    env INPUT=$(SLICE_DB) SPEF=$(SLICE_SPEF) OUT_DIR=$(SLICE_VIEWS) VIEW=$$view \
	    $(OPENROAD) -log $(SLICE_VIEWS)/$$view.log flow/abstract.tcl \
	    || exit 1; \
	done

## Top stages

top-floorplan: top-synth slice-abstract
	@$(STAMP) $(TOP)/2_floorplan.odb $(TOP)/1_synth.v $(SLICE_LEF) flow/top_floorplan.tcl $(COMMON) $(TOP_CFG) -- \
	  env $(TOP_ENV) INPUT=$(TOP)/1_synth.v SLICE_LEF=$(SLICE_LEF) $(OPENROAD) -log $(TOP)/2_floorplan.log flow/top_floorplan.tcl

top-pdn: top-floorplan
	@$(STAMP) $(TOP)/2_pdn.odb $(TOP)/2_floorplan.odb flow/top_pdn.tcl $(COMMON) $(TOP_CFG) -- \
	  env $(TOP_ENV) INPUT=$(TOP)/2_floorplan.odb $(OPENROAD) -log $(TOP)/2_pdn.log flow/top_pdn.tcl

# The drop analysis at sign-off is fed at the grid's bump points, which
# the grid stage lists; this writes them into the top's configurations,
# the ECO revision's too, since the revision keeps the base's grid
top-power-sources: top-pdn
	@python3 scripts/power_sources.py $(TOP)/2_pdn_bumps.txt signoff/rtb_top.toml
	@python3 scripts/power_sources.py $(TOP)/2_pdn_bumps.txt signoff/rtb_top_eco.toml

# The picture is drawn without a display
top-place: top-pdn
	@$(STAMP) $(TOP)/3_place.odb $(TOP)/2_pdn.odb $(SLICE_LIBS) \
	  flow/top_place.tcl flow/top_procs.tcl $(COMMON) $(TOP_CFG) $(TOP_SDC) -- \
	  sh -c 'env QT_QPA_PLATFORM=offscreen $(TOP_ENV) INPUT=$(TOP)/2_pdn.odb SLICE_VIEWS=$(SLICE_VIEWS) \
	    $(OPENROAD) -log $(TOP)/3_place.log flow/top_place.tcl && $(call no_unmatched,$(TOP)/3_place.log)'

## Top back end

# Inputs that every back-end stage reads besides its own script
TOP_BACK := flow/top_procs.tcl $(COMMON) $(TOP_CFG) $(TOP_SDC) $(SLICE_LIBS)
TOP_BACK_ENV := $(TOP_ENV) SLICE_VIEWS=$(SLICE_VIEWS)

# Scan flops replace the top's flops in place, so the stage legalises again
top-scan: top-place
	@$(STAMP) $(TOP)/3_scan.odb $(TOP)/3_place.odb flow/top_scan.tcl $(TOP_BACK) -- \
	  sh -c '$(TIMED) $(TOP)/3_scan.time env $(TOP_BACK_ENV) INPUT=$(TOP)/3_place.odb $(OPENROAD) -log $(TOP)/3_scan.log flow/top_scan.tcl && $(call no_unmatched,$(TOP)/3_scan.log)'

top-cts: top-scan
	@$(STAMP) $(TOP)/4_cts.odb $(TOP)/3_scan.odb flow/top_cts.tcl $(TOP_BACK) -- \
	  sh -c '$(TIMED) $(TOP)/4_cts.time env $(TOP_BACK_ENV) INPUT=$(TOP)/3_scan.odb $(OPENROAD) -log $(TOP)/4_cts.log flow/top_cts.tcl && $(call no_unmatched,$(TOP)/4_cts.log)'

top-grt: top-cts
	@$(STAMP) $(TOP)/5_grt.odb $(TOP)/4_cts.odb flow/top_grt.tcl $(TOP_BACK) -- \
	  sh -c '$(TIMED) $(TOP)/5_grt.time env $(TOP_BACK_ENV) INPUT=$(TOP)/4_cts.odb $(OPENROAD) -log $(TOP)/5_grt.log flow/top_grt.tcl && $(call no_unmatched,$(TOP)/5_grt.log)'

top-route: top-grt
	@$(STAMP) $(TOP)/5_route.odb $(TOP)/5_grt.odb flow/top_route.tcl $(TOP_BACK) -- \
	  sh -c '$(TIMED) $(TOP)/5_route.time env $(TOP_BACK_ENV) INPUT=$(TOP)/5_grt.odb $(OPENROAD) -log $(TOP)/5_route.log flow/top_route.tcl && $(call no_unmatched,$(TOP)/5_route.log)'

# Threshold-voltage swaps on the routed database, as for the slice
top-eco: top-route
	@$(STAMP) $(TOP)/5_eco.odb $(TOP)/5_route.odb flow/eco.tcl flow/extract.tcl $(TOP_BACK) -- \
	  sh -c '$(TIMED) $(TOP)/5_eco.time env $(TOP_BACK_ENV) INPUT=$(TOP)/5_route.odb $(OPENROAD) -log $(TOP)/5_eco.log flow/eco.tcl && $(call no_unmatched,$(TOP)/5_eco.log)'

# Delay buffers for the last hold misses at sign-off's margins, with only
# their nets and their neighbours' routed again (run record "Top
# routability and clock tree", top-13 and top-15)
top-hold: top-eco
	@$(STAMP) $(TOP)/5_hold.odb $(TOP)/5_eco.odb flow/top_hold.tcl flow/extract.tcl $(TOP_BACK) -- \
	  sh -c '$(TIMED) $(TOP)/5_hold.time env $(TOP_BACK_ENV) INPUT=$(TOP)/5_eco.odb $(OPENROAD) -log $(TOP)/5_hold.log flow/top_hold.tcl && $(call no_unmatched,$(TOP)/5_hold.log)'

top-finish: top-hold
	@$(STAMP) $(TOP)/6_final.odb $(TOP)/5_hold.odb flow/top_finish.tcl $(TOP_BACK) -- \
	  sh -c '$(TIMED) $(TOP)/6_final.time env $(TOP_BACK_ENV) INPUT=$(TOP)/5_hold.odb $(OPENROAD) -log $(TOP)/6_final.log flow/top_finish.tcl && $(call no_unmatched,$(TOP)/6_final.log)'

# The slice's cell takes its layout from the slice's own GDS
top-gds: top-finish
	@$(STAMP) $(TOP)/6_final.gds $(TOP)/6_final.def $(SLICE_LEF) $(SLICE_GDS) flow/top_gds.py -- \
	  $(TIMED) $(TOP)/6_gds.time $(PYTHON_EXE) flow/top_gds.py $(TOP)/6_final.def $(SLICE_LEF) $(SLICE_GDS) \
	    $(TOP)/6_final.gds $(TOP)/layout.png

## Hand-off views of the routed top

# LEF, a Liberty model a corner (each in a session of its own), the
# stand-alone constraints of both modes, and the netlist, parasitics and
# layout beside them
TOP_VIEWS := $(TOP)/views
TOP_VIEW_INPUTS := $(TOP)/6_final.odb $(TOP)/6_final.spef flow/top_views.tcl $(KIT) $(TOP_SDC)

.PHONY: top-views
top-views: top-gds
	@mkdir -p $(TOP_VIEWS)
	@$(STAMP) $(TOP_VIEWS)/rtb_top.lef $(TOP)/6_final.odb flow/top_views.tcl $(KIT) -- \
	  env $(TOP_BACK_ENV) INPUT=$(TOP)/6_final.odb OUT_DIR=$(TOP_VIEWS) VIEW=lef \
	    $(OPENROAD) -log $(TOP_VIEWS)/lef.log flow/top_views.tcl
	@for view in ss tt ff; do \
	  $(STAMP) $(TOP_VIEWS)/rtb_top_$$view.lib $(TOP_VIEW_INPUTS) $(SLICE_VIEWS)/rtb_slice_$$view.lib -- \
	    env $(TOP_BACK_ENV) INPUT=$(TOP)/6_final.odb SPEF=$(TOP)/6_final.spef OUT_DIR=$(TOP_VIEWS) VIEW=$$view \
	    $(OPENROAD) -log $(TOP_VIEWS)/$$view.log flow/top_views.tcl || exit 1; \
	done
	@for mode in func shift; do \
	  $(STAMP) $(TOP_VIEWS)/rtb_top.$$mode.sdc $(TOP_VIEW_INPUTS) -- \
	    env $(TOP_BACK_ENV) INPUT=$(TOP)/6_final.odb SPEF=$(TOP)/6_final.spef OUT_DIR=$(TOP_VIEWS) VIEW=$$mode \
	    $(OPENROAD) -log $(TOP_VIEWS)/$$mode.log flow/top_views.tcl || exit 1; \
	  ! grep -q "signoff" $(TOP_VIEWS)/rtb_top.$$mode.sdc || { echo "$(TOP_VIEWS)/rtb_top.$$mode.sdc still names the helper"; exit 1; }; \
	done
	@ln -sf ../6_final.v $(TOP_VIEWS)/rtb_top.v
	@ln -sf ../6_final.spef $(TOP_VIEWS)/rtb_top.spef
	@ln -sf ../6_final.gds $(TOP_VIEWS)/rtb_top.gds
	@ls $(TOP_VIEWS)

## ECO revision of the top

# The egress pins on the north edge and the revision's port budgets, as a
# script on the base's final database. That database is taken as it
# stands, so these targets never start the base's flow. The revision's
# database, netlist, parasitics, layout and views go to their own folder.
TOP_ECO := $(BUILD)/rtb_top_eco
TOP_ECO_VIEWS := $(TOP_ECO)/views
TOP_ECO_FUNC_SDC := flow/rtb_top.func.sdc flow/rtb_top_eco.func.sdc
TOP_ECO_VIEW_INPUTS := $(TOP_ECO)/6_final.odb $(TOP_ECO)/6_final.spef flow/top_views.tcl $(KIT) $(TOP_SDC) \
  flow/rtb_top_eco.func.sdc

.PHONY: top-eco-rev top-eco-rev-views
top-eco-rev:
	@$(STAMP) $(TOP_ECO)/6_final.odb $(TOP)/6_final.odb $(TOP)/6_final.spef flow/top_eco_rev.tcl \
	  flow/rtb_top_eco.func.sdc flow/extract.tcl $(TOP_BACK) -- \
	  sh -c '$(TIMED) $(TOP_ECO)/6_final.time env $(TOP_BACK_ENV) OUT_DIR=$(TOP_ECO) INPUT=$(TOP)/6_final.odb \
	    SPEF=$(TOP)/6_final.spef $(OPENROAD) -log $(TOP_ECO)/6_final.log flow/top_eco_rev.tcl \
	    && $(call no_unmatched,$(TOP_ECO)/6_final.log)'
	@$(STAMP) $(TOP_ECO)/6_final.gds $(TOP_ECO)/6_final.def $(SLICE_LEF) $(SLICE_GDS) flow/top_gds.py -- \
	  $(TIMED) $(TOP_ECO)/6_gds.time $(PYTHON_EXE) flow/top_gds.py $(TOP_ECO)/6_final.def $(SLICE_LEF) $(SLICE_GDS) \
	    $(TOP_ECO)/6_final.gds $(TOP_ECO)/layout.png

top-eco-rev-views: top-eco-rev
	@mkdir -p $(TOP_ECO_VIEWS)
	@$(STAMP) $(TOP_ECO_VIEWS)/rtb_top.lef $(TOP_ECO)/6_final.odb flow/top_views.tcl $(KIT) -- \
	  env $(TOP_BACK_ENV) INPUT=$(TOP_ECO)/6_final.odb OUT_DIR=$(TOP_ECO_VIEWS) VIEW=lef \
	    $(OPENROAD) -log $(TOP_ECO_VIEWS)/lef.log flow/top_views.tcl
	@for view in ss tt ff; do \
	  $(STAMP) $(TOP_ECO_VIEWS)/rtb_top_$$view.lib $(TOP_ECO_VIEW_INPUTS) $(SLICE_VIEWS)/rtb_slice_$$view.lib -- \
	    env $(TOP_BACK_ENV) INPUT=$(TOP_ECO)/6_final.odb SPEF=$(TOP_ECO)/6_final.spef OUT_DIR=$(TOP_ECO_VIEWS) \
	    VIEW=$$view FUNC_SDC="$(TOP_ECO_FUNC_SDC)" $(OPENROAD) -log $(TOP_ECO_VIEWS)/$$view.log flow/top_views.tcl \
	    || exit 1; \
	done
	@for mode in func shift; do \
	  $(STAMP) $(TOP_ECO_VIEWS)/rtb_top.$$mode.sdc $(TOP_ECO_VIEW_INPUTS) -- \
	    env $(TOP_BACK_ENV) INPUT=$(TOP_ECO)/6_final.odb SPEF=$(TOP_ECO)/6_final.spef OUT_DIR=$(TOP_ECO_VIEWS) \
	    VIEW=$$mode FUNC_SDC="$(TOP_ECO_FUNC_SDC)" $(OPENROAD) -log $(TOP_ECO_VIEWS)/$$mode.log flow/top_views.tcl \
	    || exit 1; \
	  ! grep -q "signoff" $(TOP_ECO_VIEWS)/rtb_top.$$mode.sdc || { echo "$(TOP_ECO_VIEWS)/rtb_top.$$mode.sdc still names the helper"; exit 1; }; \
	done
	@ln -sf ../6_final.v $(TOP_ECO_VIEWS)/rtb_top.v
	@ln -sf ../6_final.spef $(TOP_ECO_VIEWS)/rtb_top.spef
	@ln -sf ../6_final.gds $(TOP_ECO_VIEWS)/rtb_top.gds
	@ls $(TOP_ECO_VIEWS)
