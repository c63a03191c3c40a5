VXU_ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
VXU_ROOT_DIR := $(abspath $(VXU_ECO_DIR)/..)

# REVISION B
# The ECO starts from revision A's final database. Its first pass moves the ports, repairs and routes
# (eco/revision_b.tcl); the second and the third each repair what the route before them left on its
# extraction, route again, repair antennas and fill (eco/revision_b_repair.tcl). The third pass is
# there because the second judges the nets that it changes on placement estimates: in release attempt
# 16 it repaired to +0.087 ns on its view, and sign-off read -0.012 ns on a path that its route had
# changed (lane 0's cm_rb_code[6] to lane 3's rb_a_enable). A start database given on the command line
# (VXU_ECO_START=...) is taken as it is, without building revision A.
ECO_BUILD = $(abspath $(BUILD))/eco
ECO_RESULTS = $(ECO_BUILD)/results/ihp-sg13g2/vxu/eco
ECO_SDC = $(ECO_BUILD)/constraints
ECO_FINAL = $(ECO_RESULTS)/6_final.odb
VXU_ECO_START ?= $(abspath $(FINAL))
VXU_ECO_ORFS = $(VXU_ORFS) WORK_HOME=$(ECO_BUILD) FLOW_VARIANT=eco
VXU_ECO_STAGE = tclsh $(VXU_ECO_DIR)/stage.tcl

.PHONY: eco eco-sdc eco-timing

eco: eco-sdc $(if $(filter $(abspath $(FINAL)),$(VXU_ECO_START)),$(FLOW_BUILT))
	@if $(VXU_ECO_STAGE) current $(ECO_RESULTS) $(VXU_ECO_START) $(ECO_SDC); then exit 0; fi; \
	set -e; \
	rm -rf $(ECO_RESULTS); mkdir -p $(ECO_RESULTS); \
	VXU_ECO_START=$(VXU_ECO_START) VXU_ECO_SDC=$(ECO_SDC)/vxu_flow.sdc VXU_ECO_OUT=$(ECO_RESULTS) \
	  $(VXU_ECO_ORFS) RUN_SCRIPT=$(VXU_ECO_DIR)/revision_b.tcl RUN_LOG_NAME_STEM=6_0_eco run; \
	for pass in 6_0_eco:6_0_repair 6_0_repair:6_1_fill; do \
	  VXU_CLOSURE_INPUT=$${pass%:*} VXU_CLOSURE_OUTPUT=$${pass#*:} \
	    $(VXU_ECO_ORFS) RUN_SCRIPT=$(VXU_ROOT_DIR)/flow/closure_extract.tcl RUN_LOG_NAME_STEM=$${pass#*:}_extract run; \
	  VXU_CLOSURE_INPUT=$${pass%:*} VXU_CLOSURE_OUTPUT=$${pass#*:} \
	    $(VXU_ECO_ORFS) VXU_FLOW_SDC=$(ECO_SDC)/vxu_flow.sdc RUN_SCRIPT=$(VXU_ECO_DIR)/revision_b_repair.tcl \
	    RUN_LOG_NAME_STEM=$${pass#*:} run; \
	done; \
	$(VXU_ECO_ORFS) do-6_report; \
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc; \
	$(VXU_ECO_ORFS) do-gds; \
	$(VXU_ECO_STAGE) record $(ECO_RESULTS) $(VXU_ECO_START) $(ECO_SDC)

# CONSTRAINTS
# Revision B's constraints are revision A's with the load/store budgets of the patch, in a copy.
eco-sdc:
	rm -rf $(ECO_SDC); mkdir -p $(ECO_SDC)
	cp $(VXU_ROOT_DIR)/constraints/*.sdc $(ECO_SDC)/
	patch -s -d $(ECO_BUILD) -p1 < $(VXU_ECO_DIR)/revision_b.patch
	tclsh $(VXU_ROOT_DIR)/scripts/check_sdc_patch.tcl $(VXU_ROOT_DIR)/constraints $(ECO_SDC)

# PORT PATHS
# The load/store port paths of both revisions, from the flow's extraction: setup at slow, hold at fast.
eco-timing: eco
	mkdir -p $(ECO_BUILD)/ports
	for corner in slow fast; do \
	  VXU_ODB=$(VXU_ECO_START) VXU_SPEF=$(dir $(VXU_ECO_START))6_final.spef VXU_SDC=$(VXU_ROOT_DIR)/constraints/vxu_func.sdc \
	    VXU_CORNER=$$corner openroad -no_init -exit -threads $(NUM_CORES) $(VXU_ECO_DIR)/report_ports.tcl >$(ECO_BUILD)/ports/revision_a_$$corner.log 2>&1 || exit 1; \
	  VXU_ODB=$(ECO_FINAL) VXU_SPEF=$(ECO_RESULTS)/6_final.spef VXU_SDC=$(ECO_SDC)/vxu_func.sdc \
	    VXU_CORNER=$$corner openroad -no_init -exit -threads $(NUM_CORES) $(VXU_ECO_DIR)/report_ports.tcl >$(ECO_BUILD)/ports/revision_b_$$corner.log 2>&1 || exit 1; \
	done
	grep -h '^VXU ports' $(ECO_BUILD)/ports/revision_a_*.log | sed 's/^/revision A: /'
	grep -h '^VXU ports' $(ECO_BUILD)/ports/revision_b_*.log | sed 's/^/revision B: /'
