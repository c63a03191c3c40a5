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

# REPAIRS ON THE ROUTED DATABASE
# Arguments: input and output database names in the results folder, and the repair's script. The input
# is extracted in a session of its own (flow/closure_extract.tcl), then repaired and routed again.
vxu_routed_pass = VXU_CLOSURE_INPUT=$(1) VXU_CLOSURE_OUTPUT=$(2) $(VXU_ORFS) \
    RUN_SCRIPT=$(VXU_FLOW_MK_DIR)/closure_extract.tcl RUN_LOG_NAME_STEM=$(2)_extract run && \
  VXU_CLOSURE_INPUT=$(1) VXU_CLOSURE_OUTPUT=$(2) $(VXU_ORFS) RUN_SCRIPT=$(VXU_FLOW_MK_DIR)/$(3) RUN_LOG_NAME_STEM=$(2) run

# CLOSURE
# Repair on the routed design with extracted parasitics and an incremental route (flow/closure.tcl),
# from the route's own 5_3_fillcell.odb, after an extraction in a session of its own. The result then
# stands in for the route's as the input of finishing, which the flow takes from 5_route.odb. One pass
# only: the detailed router writes the trunk's pin stubs back without their taper, and a second
# incremental route on that database stopped with DRT-0206 on 37 to 41 trunk nets.
.PHONY: closure
closure: route
	$(VXU_STAGES) prepare $(VXU_RESULTS) closure
	if [ ! -f $(VXU_RESULTS)/5_4_closure.odb ]; then $(MAKE) closure-pass; fi
	$(VXU_STAGES) record $(VXU_RESULTS) closure

.PHONY: closure-pass
closure-pass:
	if [ ! -f $(VXU_RESULTS)/5_4_closure_1.odb ]; then $(call vxu_routed_pass,5_3_fillcell,5_4_closure_1,closure.tcl); fi
	cp $(VXU_RESULTS)/5_4_closure_1.odb $(VXU_RESULTS)/5_4_closure.odb

# POST-ROUTE REPAIR
# A scripted ECO on the closure's routed database for what its full route left (flow/post_route.tcl),
# after an extraction in a session of its own. Its result stands in for the route's as the input of
# finishing, which the flow takes from 5_route.odb.
.PHONY: postroute
postroute: closure
	$(VXU_STAGES) prepare $(VXU_RESULTS) postroute
	if [ ! -f $(VXU_RESULTS)/5_5_post_route.odb ]; then $(call vxu_routed_pass,5_4_closure,5_5_post_route,post_route.tcl); fi
	cp $(VXU_RESULTS)/5_5_post_route.odb $(VXU_RESULTS)/5_route.odb
	$(VXU_STAGES) record $(VXU_RESULTS) postroute

# SECOND POST-ROUTE PASS
# The post-route repair judges the nets that it changes on placement estimates, and its own route can
# take back part of what it gained: in release attempt 16 it repaired to +0.103 ns on its view, and its
# routed result read -0.061 ns at sign-off (lane 2's cm_code[16] to lane 3's rb_a_enable). The first
# pass's result is extracted, and where it misses setup or hold there (flow/post_route_gate.tcl) the
# same repair runs again on that extraction; where it meets both, the first pass's result stands.
# Either way the result stands in for the route's.
VXU_GATE_FILE = $(VXU_RESULTS)/5_6_post_route_gate.txt
.PHONY: postroute2
postroute2: postroute
	$(VXU_STAGES) prepare $(VXU_RESULTS) postroute2
	if [ ! -f $(VXU_RESULTS)/5_6_post_route.odb ]; then \
	  rm -f $(VXU_GATE_FILE) && \
	  VXU_CLOSURE_INPUT=5_5_post_route VXU_CLOSURE_OUTPUT=5_6_post_route $(VXU_ORFS) \
	    RUN_SCRIPT=$(VXU_FLOW_MK_DIR)/closure_extract.tcl RUN_LOG_NAME_STEM=5_6_post_route_extract run && \
	  VXU_CLOSURE_INPUT=5_5_post_route VXU_CLOSURE_OUTPUT=5_6_post_route VXU_GATE_FILE=$(VXU_GATE_FILE) $(VXU_ORFS) \
	    RUN_SCRIPT=$(VXU_FLOW_MK_DIR)/post_route_gate.tcl RUN_LOG_NAME_STEM=5_6_post_route_gate run && \
	  if grep -q '^met ' $(VXU_GATE_FILE); then \
	    cp $(VXU_RESULTS)/5_5_post_route.odb $(VXU_RESULTS)/5_6_post_route.odb; \
	  elif grep -q '^missed ' $(VXU_GATE_FILE); then \
	    VXU_CLOSURE_INPUT=5_5_post_route VXU_CLOSURE_OUTPUT=5_6_post_route $(VXU_ORFS) \
	      RUN_SCRIPT=$(VXU_FLOW_MK_DIR)/post_route.tcl RUN_LOG_NAME_STEM=5_6_post_route run; \
	  else \
	    echo "the post-route gate wrote no verdict"; exit 1; \
	  fi; \
	fi
	cp $(VXU_RESULTS)/5_6_post_route.odb $(VXU_RESULTS)/5_route.odb
	$(VXU_STAGES) record $(VXU_RESULTS) postroute2

$(eval $(call vxu_stage,finish,postroute2))
