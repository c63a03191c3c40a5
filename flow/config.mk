export DESIGN_NAME = vxu
export DESIGN_NICKNAME = vxu
export PLATFORM = ihp-sg13g2

export VXU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export VXU_FLOW_DIR = $(VXU_ROOT)/flow

# SOURCES
export VERILOG_FILES ?= $(sort $(wildcard $(VXU_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = LANES 4
export SDC_FILE = $(VXU_ROOT)/constraints/vxu_flow.sdc
export VXU_FLOW_SDC = $(SDC_FILE)
export VXU_MODE_SDC = $(VXU_ROOT)/constraints/vxu_func.sdc $(VXU_ROOT)/constraints/vxu_shift.sdc

# SRAM VIEWS
# The two-port SRAMs are not part of the flow's platform, so their views come straight from the PDK.
PDK_ROOT ?= /opt/pdk
export VXU_SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
VXU_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(VXU_SRAM_DIR)/lef/$(VXU_SRAM).lef
export ADDITIONAL_GDS = $(VXU_SRAM_DIR)/gds/$(VXU_SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(VXU_SRAM_DIR)/lib/$(VXU_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(VXU_SRAM_DIR)/lib/$(VXU_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(VXU_SRAM_DIR)/lib/$(VXU_SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# CORNERS
# Every stage repairs against both corners, and synthesis maps at the slow one.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# The speed script keeps the lanes' prefix adders; the area script turned the X2 adder into a ripple
# chain of about sixty gates. ABC's buffers are removed before floorplanning.
export ABC_AREA = 0
export REMOVE_ABC_BUFFERS = 1
# Flat synthesis merged the lanes' equal control registers into one flop that drove all four lanes across the die.
# Keeping the hierarchy keeps one copy in each lane.
export SYNTH_HIERARCHICAL = 1

# FLOORPLAN
export DIE_AREA = $(shell tclsh $(VXU_FLOW_DIR)/outline.tcl die)
export CORE_AREA = $(shell tclsh $(VXU_FLOW_DIR)/outline.tcl core)
export MAKE_TRACKS = $(VXU_FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(VXU_FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PRE_FLOORPLAN_TCL = $(VXU_FLOW_DIR)/check_constraints.tcl
export POST_FLOORPLAN_TCL = $(VXU_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(VXU_FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(VXU_FLOW_DIR)/check_macros.tcl
export PDN_TCL = $(VXU_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(VXU_FLOW_DIR)/check_supply.tcl

# PLACEMENT
# Timing-driven global placement stays off once the scan flops are swapped in.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(VXU_FLOW_DIR)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(VXU_FLOW_DIR)/notch_clear.tcl
export POST_DETAIL_PLACE_TCL = $(VXU_FLOW_DIR)/post_place.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(VXU_FLOW_DIR)/post_repair.tcl

# CLOCK TREE
# The hook builds a trunk from the port to taps, clock gates and macros, adds their nets to
# CTS_ARGS for the tree builder, and balances the branches once the trees are built.
# CTS_ARGS replaces CTS_CLUSTER_SIZE and the rest. The kit's fanout limit of 8 binds the leaves,
# and buffers 150 um apart keep it at the roots of the wide gated nets (200 gave a root 32 loads).
# The tree has no non-default rules: the global router spent a round of 30 congestion iterations
# each time it gave up the double spacing of a clock net.
export PRE_CTS_TCL = $(VXU_FLOW_DIR)/clock_trunk.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 150 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(VXU_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05

# GLOBAL ROUTE
# The first route may end with overflow, as the reroutes after repair and antenna diodes may
# (flow/pre_grt.tcl): with the registered load check bits it kept one Metal3 tile one track over
# after all 30 congestion iterations, which stopped the flow (GRT-0116, grt-lsu-check-register).
# The remainder goes to the detailed router; the congestion report names the tiles.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose -allow_congestion
# Timing and electrical repair at global routing use its parasitics, which see the routed lengths
# that placement estimates miss. Without it, flop outputs crossing a macro row carried up to 465 fF
# after routing.
export SKIP_INCREMENTAL_REPAIR = 0
# Layer parasitics for the estimates from global routing on (flow/layer_rc.tcl). Placement and the
# tree estimate with the platform's wire values, which do not change.
export LAYER_PARASITICS_FILE = $(VXU_FLOW_DIR)/layer_rc.tcl
export PRE_GLOBAL_ROUTE_TCL = $(VXU_FLOW_DIR)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(VXU_FLOW_DIR)/post_grt.tcl
# Antennas are repaired by the hook, with a margin, instead of the flow's own repair.
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# DETAILED ROUTE
# Repair and route again after detailed routing, for what the repair at global routing left. On
# the second floorplan 12 nets were left after one round and 10 after two; the third cleared them.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# FINISHING
export PRE_FINAL_REPORT_TCL = $(VXU_FLOW_DIR)/pre_final.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
