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

$(eval $(call vxu_stage,finish,route))
