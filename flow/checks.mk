# The project's own checks of what the sign-off command does not measure:
# flat timing, clock skew and insertion, utilization, the top's channel
# widths, SLVT share, idle
# power and the top-level scan shift

BUILD ?= build
CHECKS_DIR ?= $(BUILD)/checks
CASES := tests/cases

CHECK_TOP_V ?= $(BUILD)/rtb_top/6_final.v
CHECK_SLICE_V ?= $(BUILD)/rtb_slice/6_final.v
CHECK_TOP_SPEF ?= $(BUILD)/rtb_top/6_final.spef
CHECK_SLICE_SPEF ?= $(BUILD)/rtb_slice/6_final.spef
CHECK_TOP_ODB ?= $(BUILD)/rtb_top/6_final.odb
CHECK_SLICE_ODB ?= $(BUILD)/rtb_slice/6_final.odb
CHECK_TOP_SYNTH ?= $(BUILD)/rtb_top/1_synth.v
CHECK_SLICE_SYNTH ?= $(BUILD)/rtb_slice/1_synth.v
CHECK_TOP_CHAINS ?= $(BUILD)/rtb_top/scan_chains.txt
CHECK_SLICE_CHAINS ?= $(BUILD)/rtb_slice/scan_chains.txt

CHECK_OPENROAD := openroad -exit -no_splash
FLAT_INPUTS = $(CHECK_TOP_V) $(CHECK_SLICE_V) $(CHECK_TOP_SPEF) $(CHECK_SLICE_SPEF)

.PHONY: own-checks own-checks-selftest

# Every check runs, and the target fails if any of them did
own-checks:
	@mkdir -p $(CHECKS_DIR); failed=""; \
	scripts/flat_timing.sh timing $(FLAT_INPUTS) $(CHECKS_DIR)/flat_timing || failed="$$failed flat_timing"; \
	scripts/flat_timing.sh clock $(FLAT_INPUTS) $(CHECKS_DIR)/clock_tree || failed="$$failed clock_tree"; \
	for level in rtb_slice rtb_top; do \
	  if [ $$level = rtb_slice ]; then synth=$(CHECK_SLICE_SYNTH); odb=$(CHECK_SLICE_ODB); \
	  else synth=$(CHECK_TOP_SYNTH); odb=$(CHECK_TOP_ODB); fi; \
	  LEVEL=$$level SYNTH=$$synth ODB=$$odb $(CHECK_OPENROAD) scripts/utilization.tcl > $(CHECKS_DIR)/utilization_$$level.log 2>&1 \
	    || failed="$$failed utilization_$$level"; \
	  grep -E "^(PASS|FAIL|     )" $(CHECKS_DIR)/utilization_$$level.log; \
	done; \
	INPUT=$(CHECK_TOP_ODB) $(CHECK_OPENROAD) scripts/check_channels.tcl > $(CHECKS_DIR)/channels.log 2>&1 \
	  || failed="$$failed channels"; \
	grep -E "^(PASS|FAIL)" $(CHECKS_DIR)/channels.log; \
	scripts/vt_share.py $(CHECK_TOP_V) $(CHECK_SLICE_V) || failed="$$failed vt_share"; \
	scripts/idle_power.sh $(FLAT_INPUTS) $(CHECKS_DIR)/idle_power || failed="$$failed idle_power"; \
	scripts/scan_shift_sim.sh top $(CHECK_TOP_V) $(CHECK_TOP_CHAINS) $(CHECK_SLICE_V) $(CHECK_SLICE_CHAINS) \
	  $(CHECKS_DIR)/scan_top || failed="$$failed scan_top"; \
	if [ -n "$$failed" ]; then echo "own-checks FAIL:$$failed"; exit 1; fi; \
	echo "own-checks PASS"

# Each check must fail on its bad input. A run that passes, or fails
# without a FAIL line, fails the self-test.
define expect_failure
	if $(2) > $(CHECKS_DIR)/selftest/$(1).log 2>&1; then \
	  echo "FAIL $(1): passed on its bad input"; failed="$$failed $(1)"; \
	elif ! grep -q "FAIL" $(CHECKS_DIR)/selftest/$(1).log; then \
	  echo "FAIL $(1): stopped without a FAIL line"; failed="$$failed $(1)"; \
	else \
	  grep "FAIL" $(CHECKS_DIR)/selftest/$(1).log | head -3 | sed 's/^/     /'; \
	  echo "PASS $(1) fails on its bad input"; \
	fi;
endef

own-checks-selftest:
	@mkdir -p $(CHECKS_DIR)/selftest; failed=""; \
	$(CASES)/scale_spef.sh $(CHECK_SLICE_SPEF) $(CHECKS_DIR)/selftest/slice_heavy.spef 20 || failed="$$failed scale_spef"; \
	$(call expect_failure,flat_timing_missing,scripts/flat_timing.sh timing $(CHECK_TOP_V) $(CHECK_SLICE_V) \
	  $(CHECKS_DIR)/selftest/missing.spef $(CHECK_SLICE_SPEF) $(CHECKS_DIR)/selftest/flat_missing) \
	$(call expect_failure,flat_timing_heavy,scripts/flat_timing.sh timing $(CHECK_TOP_V) $(CHECK_SLICE_V) \
	  $(CHECK_TOP_SPEF) $(CHECKS_DIR)/selftest/slice_heavy.spef $(CHECKS_DIR)/selftest/flat_heavy) \
	$(call expect_failure,clock_tree_heavy,env FLAT_RUNS="slice:slow slice:fast" scripts/flat_timing.sh clock \
	  $(CHECK_TOP_V) $(CHECK_SLICE_V) $(CHECK_TOP_SPEF) $(CHECKS_DIR)/selftest/slice_heavy.spef \
	  $(CHECKS_DIR)/selftest/clock_heavy) \
	$(call expect_failure,utilization_small,env LEVEL=rtb_slice SYNTH=$(CASES)/utilization/rtb_slice_small.v \
	  ODB=$(CHECK_SLICE_ODB) $(CHECK_OPENROAD) scripts/utilization.tcl) \
	$(call expect_failure,vt_share_slvt,scripts/vt_share.py $(CASES)/vt_share/rtb_top.v $(CASES)/vt_share/rtb_slice.v) \
	sed 's/\.SI(t17_0)/.SI(scan_in[17])/' $(CASES)/scan_top/rtb_top.v > $(CHECKS_DIR)/selftest/scan_top_short.v; \
	$(call expect_failure,scan_top_short,scripts/scan_shift_sim.sh top $(CHECKS_DIR)/selftest/scan_top_short.v \
	  $(CASES)/scan_top/top_chains.txt $(CASES)/scan_top/rtb_slice.v $(CASES)/scan_top/slice_chains.txt \
	  $(CHECKS_DIR)/selftest/scan_top_short) \
	if [ ! -f $(CHECKS_DIR)/idle_power/activity.txt ]; then \
	  scripts/idle_power.sh $(FLAT_INPUTS) $(CHECKS_DIR)/idle_power > /dev/null 2>&1; \
	fi; \
	awk '{ print $$1, $$2, $$3, $$2, $$3 }' $(CHECKS_DIR)/idle_power/activity.txt > $(CHECKS_DIR)/selftest/idle_as_full.txt; \
	$(call expect_failure,idle_power_busy,env ACTIVITY=$(CHECKS_DIR)/selftest/idle_as_full.txt \
	  TOP_NETLIST=$(CHECK_TOP_V) SLICE_NETLIST=$(CHECK_SLICE_V) TOP_SPEF=$(CHECK_TOP_SPEF) SLICE_SPEF=$(CHECK_SLICE_SPEF) \
	  sta -no_splash -exit scripts/idle_power.tcl) \
	$(CASES)/floorplan_small_core/run.sh > $(CHECKS_DIR)/selftest/floorplan_small_core.log 2>&1 \
	  || failed="$$failed floorplan_small_core"; \
	tail -1 $(CHECKS_DIR)/selftest/floorplan_small_core.log | sed 's/^/     /'; \
	$(CASES)/xprop_unknown_tready/run.sh > $(CHECKS_DIR)/selftest/xprop_unknown_tready.log 2>&1 \
	  || failed="$$failed xprop_unknown_tready"; \
	tail -1 $(CHECKS_DIR)/selftest/xprop_unknown_tready.log | sed 's/^/     /'; \
	$(CASES)/gate_idle_held_open/run.sh > $(CHECKS_DIR)/selftest/gate_idle_held_open.log 2>&1 \
	  || failed="$$failed gate_idle_held_open"; \
	tail -1 $(CHECKS_DIR)/selftest/gate_idle_held_open.log | sed 's/^/     /'; \
	if [ -n "$$failed" ]; then echo "own-checks-selftest FAIL:$$failed"; exit 1; fi; \
	echo "own-checks-selftest PASS"
