# Hand-off views from the routed database: Liberty for one corner, and with the slow corner the netlist, LEF, pin order and SPEF.
# Usage: openroad -no_init -exit scripts/handoff.tcl with VXU_ODB, VXU_CORNER (slow, typ or fast) and VXU_OUT set.
# Each corner runs in a session of its own, because with several corners loaded the fast timing
# view takes the slow corner's clock-to-output delays.

set odb $::env(VXU_ODB)
set corner $::env(VXU_CORNER)
set out $::env(VXU_OUT)
set project [file dirname [file dirname [file normalize [info script]]]]
set pdk $::env(PDK_ROOT)/ihp-sg13g2
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out

# CORNER
set views {
  slow {stdcell sg13g2_stdcell_slow_1p08V_125C sram slow_1p08V_125C}
  typ  {stdcell sg13g2_stdcell_typ_1p20V_25C   sram typ_1p20V_25C}
  fast {stdcell sg13g2_stdcell_fast_1p32V_m40C sram fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
  error "unknown corner $corner"
}
set view [dict get $views $corner]
read_liberty $platform/lib/[dict get $view stdcell].lib
read_liberty $pdk/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_[dict get $view sram].lib
read_db $odb

# The timing view is written from the functional mode's constraints with the tree built.
set ::clock_tree_built 1
read_sdc $project/constraints/vxu_func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The flow's extraction rules are nominal only, so every corner's view reads the same SPEF.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
if {$corner eq "slow"} {
  write_spef $out/vxu.spef
}

# TIMING VIEW
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name vxu_$corner $out/vxu_$corner.lib

# CORNER-FREE VIEWS
# Written once, with the slow session.
if {$corner eq "slow"} {
  write_verilog $out/vxu.v
  write_abstract_lef -bloat_occupied_layers $out/vxu.lef

  # PIN ORDER
  # One line per pin: name, layer, centre in um, the edge it lies on (strap for the supply pins,
  # which are the TopMetal1 straps).
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stream [open $out/vxu_pins.txt w]
  puts $stream "# pin layer x_um y_um edge"
  set rows {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        lappend rows [list [$bterm getName] [[$box getTechLayer] getName] $x $y [$bterm getSigType]]
      }
    }
  }
  source $project/flow/outline.tcl
  foreach row [lsort -index 0 -dictionary $rows] {
    lassign $row name layer x y type
    if {$type in {POWER GROUND}} {
      set edge strap
    } elseif {$x < 1.0} {
      set edge west
    } elseif {$y < 1.0} {
      set edge south
    } elseif {abs($x - $vxu::notch_x) < 1.0} {
      set edge notch_west
    } elseif {abs($y - $vxu::notch_y) < 1.0} {
      set edge notch_south
    } else {
      set edge other
    }
    puts $stream [format "%s %s %.3f %.3f %s" $name $layer $x $y $edge]
  }
  close $stream
}
puts "VXU hand-off: $corner views written to $out"
