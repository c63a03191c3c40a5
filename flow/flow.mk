BUILD ?= build
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow

VXU_FLOW_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
VXU_RESULTS = $(abspath $(BUILD))/flow/results/ihp-sg13g2/vxu/base

# ABC hangs on a long TMPDIR.
VXU_ORFS = TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(VXU_FLOW_MK_DIR)/config.mk \
  WORK_HOME=$(abspath $(BUILD))/flow \
  NUM_CORES=$(NUM_CORES)

# STAGES
# The flow's make compares dates, so each stage first drops the results whose inputs changed in
# content and dates the others again.
VXU_STAGES = tclsh $(VXU_FLOW_MK_DIR)/stages.tcl

define vxu_stage
.PHONY: $(1)
$(1): $(2)
	$$(VXU_STAGES) prepare $$(VXU_RESULTS) $(1)
	$$(VXU_ORFS) $(1)
	$$(VXU_STAGES) record $$(VXU_RESULTS) $(1)
endef

$(eval $(call vxu_stage,synth,))
$(eval $(call vxu_stage,floorplan,synth))
$(eval $(call vxu_stage,place,floorplan))
$(eval $(call vxu_stage,cts,place))
$(eval $(call vxu_stage,grt,cts))
$(eval $(call vxu_stage,route,grt))

# REPAIR ON THE ROUTED DATABASE
# The flow has no such step, so the script runs through its generic target, and its result
# replaces the routed database that finishing reads.
.PHONY: repair
repair: route
	$(VXU_STAGES) prepare $(VXU_RESULTS) repair
	test -f $(VXU_RESULTS)/5_4_repair.odb || $(VXU_ORFS) run RUN_SCRIPT=$(VXU_FLOW_MK_DIR)/route_repair.tcl RUN_LOG_NAME_STEM=5_4_repair
	cmp -s $(VXU_RESULTS)/5_4_repair.odb $(VXU_RESULTS)/5_route.odb || cp $(VXU_RESULTS)/5_4_repair.odb $(VXU_RESULTS)/5_route.odb
	$(VXU_STAGES) record $(VXU_RESULTS) repair

$(eval $(call vxu_stage,finish,repair))
