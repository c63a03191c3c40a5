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
