BUILD ?= build
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow

VXU_FLOW_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ABC hangs on a long TMPDIR.
VXU_ORFS = TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(VXU_FLOW_MK_DIR)/config.mk \
  WORK_HOME=$(abspath $(BUILD))/flow \
  NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place

synth:
	$(VXU_ORFS) synth

floorplan:
	$(VXU_ORFS) floorplan

place:
	$(VXU_ORFS) place
