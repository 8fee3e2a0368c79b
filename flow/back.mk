# Slice back end: scan, clock tree, routing, fill, GDS and the scan shift check

PYTHON_EXE ?= python3
TIMED := /usr/bin/time -f "%e s, %M kB peak" -o

.PHONY: slice-back slice-scan slice-cts slice-grt slice-route slice-eco slice-hold slice-finish slice-gds slice-scan-sim

slice-back: slice-gds slice-scan-sim

# Scan flops go in after placement, so the scan stage legalises them again
slice-scan: slice-place
	@$(STAMP) $(SLICE)/3_scan.odb $(SLICE)/3_place.odb flow/scan.tcl $(COMMON) $(SLICE_CFG) $(SLICE_SDC) -- \
	  sh -c '$(TIMED) $(SLICE)/3_scan.time env $(SLICE_ENV) INPUT=$(SLICE)/3_place.odb $(OPENROAD) -log $(SLICE)/3_scan.log flow/scan.tcl && $(call no_unmatched,$(SLICE)/3_scan.log)'

slice-cts: slice-scan
	@$(STAMP) $(SLICE)/4_cts.odb $(SLICE)/3_scan.odb flow/cts.tcl $(COMMON) $(SLICE_CFG) $(SLICE_SDC) -- \
	  sh -c '$(TIMED) $(SLICE)/4_cts.time env $(SLICE_ENV) INPUT=$(SLICE)/3_scan.odb $(OPENROAD) -log $(SLICE)/4_cts.log flow/cts.tcl && $(call no_unmatched,$(SLICE)/4_cts.log)'

slice-grt: slice-cts
	@$(STAMP) $(SLICE)/5_grt.odb $(SLICE)/4_cts.odb flow/grt.tcl $(COMMON) $(SLICE_CFG) $(SLICE_SDC) -- \
	  sh -c '$(TIMED) $(SLICE)/5_grt.time env $(SLICE_ENV) INPUT=$(SLICE)/4_cts.odb $(OPENROAD) -log $(SLICE)/5_grt.log flow/grt.tcl && $(call no_unmatched,$(SLICE)/5_grt.log)'

slice-route: slice-grt
	@$(STAMP) $(SLICE)/5_route.odb $(SLICE)/5_grt.odb flow/route.tcl $(COMMON) $(SLICE_CFG) $(SLICE_SDC) -- \
	  sh -c '$(TIMED) $(SLICE)/5_route.time env $(SLICE_ENV) INPUT=$(SLICE)/5_grt.odb $(OPENROAD) -log $(SLICE)/5_route.log flow/route.tcl && $(call no_unmatched,$(SLICE)/5_route.log)'

# Timing repair on the routed database, with extracted parasitics
slice-eco: slice-route
	@$(STAMP) $(SLICE)/5_eco.odb $(SLICE)/5_route.odb flow/eco.tcl flow/extract.tcl $(COMMON) $(SLICE_CFG) $(SLICE_SDC) -- \
	  sh -c '$(TIMED) $(SLICE)/5_eco.time env $(SLICE_ENV) INPUT=$(SLICE)/5_route.odb $(OPENROAD) -log $(SLICE)/5_eco.log flow/eco.tcl && $(call no_unmatched,$(SLICE)/5_eco.log)'

# Delay buffers for the last hold misses at sign-off's margins, with only
# their nets and their neighbours' routed again
slice-hold: slice-eco
	@$(STAMP) $(SLICE)/5_hold.odb $(SLICE)/5_eco.odb flow/hold.tcl flow/extract.tcl $(COMMON) $(SLICE_CFG) $(SLICE_SDC) -- \
	  sh -c '$(TIMED) $(SLICE)/5_hold.time env $(SLICE_ENV) INPUT=$(SLICE)/5_eco.odb $(OPENROAD) -log $(SLICE)/5_hold.log flow/hold.tcl && $(call no_unmatched,$(SLICE)/5_hold.log)'

slice-finish: slice-hold
	@$(STAMP) $(SLICE)/6_final.odb $(SLICE)/5_hold.odb flow/finish.tcl $(COMMON) $(SLICE_CFG) $(SLICE_SDC) -- \
	  sh -c '$(TIMED) $(SLICE)/6_final.time env $(SLICE_ENV) INPUT=$(SLICE)/5_hold.odb $(OPENROAD) -log $(SLICE)/6_final.log flow/finish.tcl && $(call no_unmatched,$(SLICE)/6_final.log)'

slice-gds: slice-finish
	@$(STAMP) $(SLICE)/6_final.gds $(SLICE)/6_final.def flow/gds.py -- \
	  $(TIMED) $(SLICE)/6_gds.time $(PYTHON_EXE) flow/gds.py $(SLICE)/6_final.def $(SLICE)/6_final.gds $(SLICE)/layout.png

slice-scan-sim: slice-finish
	scripts/scan_shift_sim.sh $(SLICE)/6_final.v $(SLICE)/scan_chains.txt $(SLICE)/scan_sim
