# Woolpack-RTB build targets

BUILD ?= build
RTL_DIR ?= rtl
YOSYS ?= yosys
OPENROAD ?= openroad -exit -no_splash
STAMP := scripts/stamp.sh

RTL := $(sort $(wildcard $(RTL_DIR)/*.sv))
KIT := flow/kit.tcl
COMMON := $(KIT) flow/common.tcl

# A constraint that names nothing fails the stage. Left out: the arcs that
# the kit's newer FF view of XOR, XNOR and HA cells lacks (1111), and the
# black boxes that OpenSTA makes of the slices in the top (198).
define no_unmatched
! { grep -H -E "(STA-|Warning )[0-9]+.*not found" $(1) | grep -v -E "timing group|Creating black box"; }
endef

.PHONY: help slice slice-synth slice-floorplan slice-pdn slice-place slice-gpl \
        top-synth top-sdc ci-flow ci-checks check-floorplan clean-slice clean-top

help:
	@echo "slice-synth slice-floorplan slice-pdn slice-place  slice stages"
	@echo "top-synth top-sdc                                  top synthesis, constraint read-back"
	@echo "ci-flow                                            slice to global placement, with checks"

## Slice

SLICE := $(BUILD)/rtb_slice
SLICE_CFG := flow/rtb_slice.cfg.tcl
SLICE_SDC := flow/rtb_slice.func.sdc flow/rtb_slice.shift.sdc
SLICE_ENV := LEVEL=rtb_slice OUT_DIR=$(SLICE)

slice: slice-place

slice-synth:
	@$(STAMP) $(SLICE)/1_synth.v flow/synth.tcl $(KIT) $(SLICE_CFG) $(RTL) -- \
	  sh -c 'mkdir -p $(SLICE) && env $(SLICE_ENV) RTL_DIR=$(RTL_DIR) $(YOSYS) -q -l $(SLICE)/1_synth.log -c flow/synth.tcl && ln -sf 1_synth.v $(SLICE)/synth.v'

slice-floorplan: slice-synth
	@$(STAMP) $(SLICE)/2_floorplan.odb $(SLICE)/1_synth.v flow/floorplan.tcl $(COMMON) $(SLICE_CFG) -- \
	  env $(SLICE_ENV) INPUT=$(SLICE)/1_synth.v $(OPENROAD) -log $(SLICE)/2_floorplan.log flow/floorplan.tcl

slice-pdn: slice-floorplan
	@$(STAMP) $(SLICE)/2_pdn.odb $(SLICE)/2_floorplan.odb flow/pdn.tcl $(COMMON) $(SLICE_CFG) -- \
	  env $(SLICE_ENV) INPUT=$(SLICE)/2_floorplan.odb $(OPENROAD) -log $(SLICE)/2_pdn.log flow/pdn.tcl

slice-place: slice-pdn
	@$(STAMP) $(SLICE)/3_place.odb $(SLICE)/2_pdn.odb flow/place.tcl $(COMMON) $(SLICE_CFG) $(SLICE_SDC) -- \
	  sh -c 'env $(SLICE_ENV) INPUT=$(SLICE)/2_pdn.odb $(OPENROAD) -log $(SLICE)/3_place.log flow/place.tcl && $(call no_unmatched,$(SLICE)/3_place.log)'

slice-gpl: slice-pdn
	@$(STAMP) $(SLICE)/3_gpl.odb $(SLICE)/2_pdn.odb flow/place.tcl $(COMMON) $(SLICE_CFG) $(SLICE_SDC) -- \
	  sh -c 'env $(SLICE_ENV) INPUT=$(SLICE)/2_pdn.odb PLACE_STOP=global $(OPENROAD) -log $(SLICE)/3_gpl.log flow/place.tcl && $(call no_unmatched,$(SLICE)/3_gpl.log)'

## Top: synthesis with the slices as black boxes, and its constraints read back

TOP := $(BUILD)/rtb_top
TOP_CFG := flow/rtb_top.cfg.tcl
TOP_SDC := flow/rtb_top.func.sdc flow/rtb_top.shift.sdc
TOP_ENV := LEVEL=rtb_top OUT_DIR=$(TOP)

top-synth:
	@$(STAMP) $(TOP)/1_synth.v flow/synth.tcl $(KIT) $(TOP_CFG) $(RTL) -- \
	  sh -c 'mkdir -p $(TOP) && env $(TOP_ENV) RTL_DIR=$(RTL_DIR) $(YOSYS) -q -l $(TOP)/1_synth.log -c flow/synth.tcl && ln -sf 1_synth.v $(TOP)/synth.v'

top-sdc: top-synth
	@for mode in func shift; do \
	  env $(TOP_ENV) INPUT=$(TOP)/1_synth.v MODE=$$mode sta -no_splash -exit flow/sdc_check.tcl > $(TOP)/sdc_$$mode.log 2>&1 || exit 1; \
	  $(call no_unmatched,$(TOP)/sdc_$$mode.log) || exit 1; \
	  echo "$(TOP)/sdc_$$mode.log: every constraint matched"; \
	done

## Continuous integration: the slice through global placement, then checks

ci-flow: slice-gpl ci-checks check-floorplan

ci-checks: slice-gpl
	@for mode in func shift; do \
	  env $(SLICE_ENV) INPUT=$(SLICE)/3_gpl.odb MODE=$$mode $(OPENROAD) -log $(SLICE)/ci_checks_$$mode.log flow/ci_checks.tcl > /dev/null \
	    || { grep -E "FAIL|Error" $(SLICE)/ci_checks_$$mode.log; exit 1; }; \
	  $(call no_unmatched,$(SLICE)/ci_checks_$$mode.log) || exit 1; \
	  tail -1 $(SLICE)/ci_checks_$$mode.log; \
	done

check-floorplan: slice-gpl
	@env LEVEL=rtb_slice INPUT=$(SLICE)/3_gpl.odb SYNTH_REPORT=$(SLICE)/synth_cells.txt \
	  $(OPENROAD) -log $(SLICE)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null; \
	  status=$$?; grep -E "^(PASS|FAIL|      |check_floorplan)" $(SLICE)/check_floorplan.log; exit $$status

clean-slice:
	rm -rf $(SLICE)

clean-top:
	rm -rf $(TOP)

include flow/top.mk

## Checks that need only the sources

.PHONY: ci model bench xprop gate-idle

# Landing checks, as CI runs them
ci:
	@scripts/ci.sh

# Murphi models of the pair protocol and the scoreboard pipeline (outside CI)
model:
	@scripts/run_models.sh

# Four-state simulation: no control output unknown after reset
xprop:
	@scripts/xprop_check.sh

# Every coarse clock gate open under traffic and closed in idle (Icarus)
gate-idle:
	@scripts/gate_idle_check.sh

# The top-level bench on the RTL, every run
bench:
	@signoff run signoff/rtb_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench

include flow/back.mk
include flow/checks.mk

## Sign-off: both levels and the top's ECO revision rebuilt to GDS, the
## command's whole run on each, then the project's own checks. Every step
## runs, and the target fails if any step failed or the command's verdict
## is FAIL.

.PHONY: signoff
signoff:
	@failed=""; \
	$(MAKE) slice-gds slice-scan-sim || failed="$$failed slice-flow"; \
	signoff run signoff/rtb_slice.toml || failed="$$failed signoff-rtb_slice"; \
	$(MAKE) top-gds top-views top-power-sources || failed="$$failed top-flow"; \
	signoff run signoff/rtb_top.toml || failed="$$failed signoff-rtb_top"; \
	$(MAKE) top-eco-rev top-eco-rev-views || failed="$$failed top-eco-flow"; \
	signoff run signoff/rtb_top_eco.toml || failed="$$failed signoff-rtb_top_eco"; \
	$(MAKE) own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step ran; the verdicts are in build/signoff/*/report.json"
