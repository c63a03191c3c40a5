source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

# CONSTRAINTS
# Port budgets count from the built tree's mean arrival, as after the tree.
set ::clock_tree_built 1
read_sdc $::env(VXU_FLOW_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# NET NAMES
source $::env(VXU_FLOW_DIR)/net_names.tcl

# EXTRACTION
# Sign-off scales the rules' capacitance by 1.12 at the slow corner and by 0.88 at the fast one,
# so repair reads the same.
proc vxu_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $::env(OBJECTS_DIR)/repair_slow.spef
  adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
  write_spef $::env(OBJECTS_DIR)/repair_fast.spef
  read_spef -corner slow $::env(OBJECTS_DIR)/repair_slow.spef
  read_spef -corner fast $::env(OBJECTS_DIR)/repair_fast.spef
}

proc vxu_report {label} {
  puts "VXU $label:"
  report_worst_slack -max -digits 3
  report_tns -max -digits 2
  report_worst_slack -min -digits 3
  report_tns -min -digits 2
  report_check_types -max_slew -max_capacitance -violators -format end
}

vxu_extract
vxu_report "routed"

# SNAPSHOT
# Each cell's master, so that only new and resized cells move in legalization.
set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
global_route -start_incremental
repair_design_helper
repair_timing_helper

# PLACEMENT OF NEW AND RESIZED CELLS
# Unchanged cells are locked, so that only the repair's cells move.
set unlocked {}
set repaired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  } else {
    incr repaired
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
check_placement

# SIGNAL WIRES
# The detailed router cannot read back some of its own wires that begin with an extension, and
# stops on them (DRT-1010), so every signal net is routed again along its guides.
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "VXU repair: $repaired cells new or resized, $removed wires removed"
global_connect
global_route -end_incremental -allow_congestion

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt -droute_end_iter 64 -verbose 1
orfs_write_db $::env(RESULTS_DIR)/5_4_repair_routed.odb

# ANTENNAS
# The diodes' reroute keeps the global router's overflow, like every reroute of this design.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas -allow_congestion
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_repair_antennas.log
if {![design_is_routed]} {
  error "VXU repair: the design has unrouted nets"
}

vxu_extract
vxu_report "repaired"

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_4_repair.odb
