VXU_CHECKS_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
VXU_CASES_DIR := $(abspath $(VXU_CHECKS_MK_DIR)/../tests/cases)
VXU_CHECKS = $(BUILD)/checks

# INPUTS
# The scan database is the placed design until a routed one is passed in.
VXU_SCAN_DB ?= $(BUILD)/flow/results/ihp-sg13g2/vxu/base/3_6_place_repair_timing.odb
VXU_NETLIST ?= $(BUILD)/flow/results/ihp-sg13g2/vxu/base/1_2_yosys.v
VXU_ROUTED_DB ?= $(BUILD)/flow/results/ihp-sg13g2/vxu/base/6_final.odb

.PHONY: scan-flush four-state four-state-routed scan-flush-cases four-state-cases four-state-routed-cases

# SCAN SHIFT
scan-flush:
	$(VXU_CHECKS_MK_DIR)/scan_flush.sh $(VXU_SCAN_DB) $(VXU_CHECKS)/scan_flush

# FOUR-STATE RESET
four-state:
	$(VXU_CHECKS_MK_DIR)/four_state.sh $(VXU_NETLIST) $(VXU_CHECKS)/four_state

four-state-routed:
	$(VXU_CHECKS_MK_DIR)/four_state.sh $(VXU_ROUTED_DB) $(VXU_CHECKS)/four_state_routed

# BAD INPUTS
# Every case must make its check fail with the message that the case file expects. The fourth
# argument names the folder of the results when a check reads more than one input.
define vxu_cases
	@mkdir -p $(VXU_CHECKS)/$(or $(4),cases); \
	failed=0; \
	for case in $(3); do \
	  name=$$(basename $$case .tcl); \
	  log=$(VXU_CHECKS)/$(or $(4),cases)/$$name.log; \
	  expected=$$(sed -n 's/^set expected {\(.*\)}$$/\1/p' $$case); \
	  if [ -z "$$expected" ]; then \
	    echo "CASE FAIL: $$name names no expected failure"; failed=1; \
	  elif $(1) $(2) $(VXU_CHECKS)/$(or $(4),cases)/$$name $$case >$$log 2>&1; then \
	    echo "CASE FAIL: $$name passed the check"; failed=1; \
	  elif grep -q -e "$$expected" $$log; then \
	    echo "CASE PASS: $$name failed with '$$expected'"; \
	  else \
	    echo "CASE FAIL: $$name failed without '$$expected' (see $$log)"; failed=1; \
	  fi; \
	done; \
	[ -n "$(3)" ] || { echo "CASE FAIL: no cases found"; exit 1; }; \
	exit $$failed
endef

scan-flush-cases:
	$(call vxu_cases,$(VXU_CHECKS_MK_DIR)/scan_flush.sh,$(VXU_SCAN_DB),$(wildcard $(VXU_CASES_DIR)/scan_flush_*.tcl))

four-state-cases:
	$(call vxu_cases,$(VXU_CHECKS_MK_DIR)/four_state.sh,$(VXU_NETLIST),$(wildcard $(VXU_CASES_DIR)/four_state_*.tcl))

four-state-routed-cases:
	$(call vxu_cases,$(VXU_CHECKS_MK_DIR)/four_state.sh,$(VXU_ROUTED_DB),$(wildcard $(VXU_CASES_DIR)/four_state_*.tcl),cases_routed)

# REVISION B
# The ECO's cell count and pin order compare revision B with its start database (eco/eco.mk).
.PHONY: eco-count eco-count-cases pin-order pin-order-cases eco-sdc-cases

eco-count:
	$(VXU_CHECKS_MK_DIR)/eco_count.sh $(VXU_ECO_START) $(ECO_FINAL) $(VXU_CHECKS)/eco_count

pin-order:
	$(VXU_CHECKS_MK_DIR)/pin_order.sh $(VXU_ECO_START) $(ECO_FINAL) $(VXU_CHECKS)/pin_order

eco-count-cases:
	$(call vxu_cases,$(VXU_CHECKS_MK_DIR)/eco_count.sh $(VXU_ECO_START),$(ECO_FINAL),$(wildcard $(VXU_CASES_DIR)/eco_count_*.tcl))

pin-order-cases:
	$(call vxu_cases,$(VXU_CHECKS_MK_DIR)/pin_order.sh $(VXU_ECO_START),$(ECO_FINAL),$(wildcard $(VXU_CASES_DIR)/pin_order_*.tcl))

eco-sdc-cases:
	$(call vxu_cases,tclsh $(VXU_CHECKS_MK_DIR)/check_sdc_patch.tcl $(abspath $(VXU_CHECKS_MK_DIR)/../constraints),$(ECO_SDC),$(wildcard $(VXU_CASES_DIR)/sdc_patch_*.tcl))

# STRICT ANTENNA CHECK
# The kit's antenna deck with a diode or driver counted only from the layer that joins it
# (scripts/antenna_strict.sh), on each revision's GDS, and its two cases: a gate with a 500 um Metal2
# wire must fail, the same wire with a diode joined on Metal2 must pass.
.PHONY: antenna-strict antenna-strict-rev-b antenna-strict-cases
VXU_PYTHON ?= $(or $(PYTHON_EXE),python3)

antenna-strict:
	$(VXU_CHECKS_MK_DIR)/antenna_strict.sh $(VXU_RESULTS)/6_final.gds vxu $(VXU_CHECKS)/antenna_strict $(NUM_CORES) $(VXU_ROUTED_DB)

antenna-strict-rev-b:
	$(VXU_CHECKS_MK_DIR)/antenna_strict.sh $(ECO_RESULTS)/6_final.gds vxu $(VXU_CHECKS)/antenna_strict_rev_b $(NUM_CORES) $(ECO_FINAL)

antenna-strict-cases:
	@mkdir -p $(VXU_CHECKS)/antenna_cases; \
	failed=0; \
	for case in long_wire:FAIL diode:PASS; do \
	  name=$${case%%:*}; expected=$${case#*:}; dir=$(VXU_CHECKS)/antenna_cases/$$name; \
	  mkdir -p $$dir; \
	  if ! $(VXU_PYTHON) $(VXU_CASES_DIR)/antenna_strict_layout.py $$name $$dir/case.gds > $$dir.log 2>&1; then \
	    echo "CASE FAIL: $$name: no layout (see $$dir.log)"; failed=1; continue; \
	  fi; \
	  $(VXU_CHECKS_MK_DIR)/antenna_strict.sh $$dir/case.gds case $$dir 2 >> $$dir.log 2>&1; status=$$?; \
	  if [ "$$expected" = PASS ] && [ $$status -eq 0 ] && grep -q '^ANTENNA STRICT PASS' $$dir.log; then \
	    echo "CASE PASS: $$name passed the check"; \
	  elif [ "$$expected" = FAIL ] && [ $$status -ne 0 ] && grep -q '^  FAIL gate .* from Metal2' $$dir.log; then \
	    echo "CASE PASS: $$name failed on Metal2"; \
	  else \
	    echo "CASE FAIL: $$name did not end ANTENNA STRICT $$expected as expected (see $$dir.log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
