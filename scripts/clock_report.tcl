# Clock insertion and skew over every register and macro clock pin, at the slow corner.
# Usage: openroad -no_init -exit scripts/clock_report.tcl (with VXU_ODB and VXU_REPORT set, VXU_SPEF optional)

set odb $::env(VXU_ODB)
set report $::env(VXU_REPORT)
set pdk $::env(PDK_ROOT)/ihp-sg13g2
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# DESIGN, CONSTRAINTS AND PARASITICS
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $odb
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/vxu_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(VXU_SPEF)] && $::env(VXU_SPEF) ne ""} {
  read_spef $::env(VXU_SPEF)
  set parasitics "extracted ([file tail $::env(VXU_SPEF)])"
} else {
  # A routed database is judged on its extraction only, never on placement estimates.
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      puts "CLOCK TREE FAIL: [file tail $odb] is routed, and no extraction was given (VXU_SPEF)"
      exit 1
    }
  }
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
report_checks -path_delay max -group_path_count 1 > /dev/null

source [file dirname [info script]]/../flow/clock_figures.tcl
set faults [vxu::clock_figures $report [file tail $odb] $parasitics]
set stream [open $report]
puts [read $stream]
close $stream
if {[llength $faults]} {
  exit 1
}
