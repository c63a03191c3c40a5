# Placed timing by pipeline stage and cell density by channel, on a placed database.
# Usage: openroad -no_init -exit scripts/report_placement.tcl (with VXU_ODB and VXU_REPORT set)

set odb $::env(VXU_ODB)
set report $::env(VXU_REPORT)
set pdk $::env(PDK_ROOT)/ihp-sg13g2
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# DESIGN AND CONSTRAINTS
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $odb
read_sdc [file dirname [info script]]/../constraints/vxu_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set out [open $report w]
puts $out "placed database: [file tail $odb]"
puts $out "corner: slow_1p08V_125C, mode func, placement parasitics"
puts $out [format "worst setup slack: %.3f ns" [sta::worst_slack -max]]
puts $out [format "total negative setup slack: %.3f ns" [sta::total_negative_slack -max]]

# WORST PATH BY STAGE
# Endpoints are grouped by the register or macro pin that ends the stage.
set stages {
  IS  {*u_lane/rf_a_read* *u_lane/rf_b_read* *u_lane/rf_a_address* *u_lane/rf_b_address* *u_lane/rf_write_address*
       *u_lane/rb_a_enable* *u_lane/rb_a_write* *u_lane/rb_a_select* *u_lane/rb_a_address* *u_lane/rb_b_enable*
       *u_lane/rb_b_address*}
  RD  {*u_macro/*DOUT* *rf_a_word* *rf_b_word* *rb_a_word*}
  EC  {*rotate_a* *rotate_b* *rotate_uncorrectable*}
  RT  {*x1_*}
  X1  {*x2_*}
  X2  {*return_data* *return_uncorrectable*}
  WB  {*cm_code* *cm_rb_code* *wb_* *u_macro/A_DIN* *u_macro/A_BM*}
  CM  {*u_macro/B_DIN* *u_macro/B_BM* *u_macro/B_WEN* *u_macro/B_MEN*}
  INJ {*inj_word* *result_apply* *rf_write_apply* *rb_write_apply* *rb_read_apply*}
  seq {u_seq*}
  lsu {u_lsu*}
  csr {u_csr*}
}
puts $out ""
puts $out [format "%-5s %9s  %s" stage slack endpoint]
foreach {stage patterns} $stages {
  set pins {}
  foreach pattern $patterns {
    foreach pin [get_pins -quiet -hierarchical $pattern] {
      if {[get_property $pin direction] eq "input" && [get_property $pin name] ni {RESET_B CLK SCE SCD}} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] == 0} {
    puts $out [format "%-5s %9s  %s" $stage - "no endpoint matched"]
    continue
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    puts $out [format "%-5s %9s  %s" $stage - "unconstrained"]
    continue
  }
  puts $out [format "%-5s %9.3f  %s" $stage [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# CHANNEL DENSITY
# Channels are the gaps between macro rows of each column, found from the placed macros.
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [$inst getBBox]
  } elseif {[$master isCore]} {
    set box [$inst getBBox]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [expr {[$master getWidth] * [$master getHeight]}]]
  }
}
set columns [dict create]
foreach box $macros {
  dict lappend columns [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
}
set core [$block getCoreArea]
puts $out ""
puts $out [format "%-34s %10s %8s" channel area_um2 density]
foreach column [lsort -integer -index 0 [dict keys $columns]] {
  lassign $column x0 x1
  set rows [lsort -integer -index 0 [dict get $columns $column]]
  set bottom [$core yMin]
  foreach row $rows {
    lassign $row y0 y1
    if {$y0 - $bottom > 5 * $dbu} {
      set area 0
      foreach cell $cells {
        lassign $cell x y a
        if {$x >= $x0 && $x < $x1 && $y >= $bottom && $y < $y0} {
          set area [expr {$area + $a}]
        }
      }
      set channel_area [expr {double($x1 - $x0) * ($y0 - $bottom)}]
      set name [format "x %.0f-%.0f y %.0f-%.0f" [expr {$x0 / $dbu}] [expr {$x1 / $dbu}] [expr {$bottom / $dbu}] [expr {$y0 / $dbu}]]
      puts $out [format "%-34s %10.0f %7.1f%%" $name [expr {$channel_area / $dbu / $dbu}] [expr {100.0 * $area / $channel_area}]]
    }
    set bottom $y1
  }
}
close $out
puts [exec cat $report]
