# INPUTS
# One revision and one corner a session (VXU_CORNER slow, typ or fast): with several corners loaded,
# the fast timing view takes the slow corner's clock-to-output delays.
set odb $::env(VXU_ODB)
set sdc_dir $::env(VXU_SDC_DIR)
set corner $::env(VXU_CORNER)
set out $::env(VXU_OUT)
set work $::env(VXU_WORK)
set revision $::env(VXU_REVISION)
set project [file dirname [file dirname [file normalize [info script]]]]
set pdk $::env(PDK_ROOT)/ihp-sg13g2
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach path [list $odb $sdc_dir/vxu_func.sdc $sdc_dir/vxu_shift.sdc] {
  if {![file exists $path]} {
    error "hand-off input $path not found"
  }
}
file mkdir $out $work

# CORNER
# Sign-off times slow with 1.12 and fast with 0.88 times the nominal extraction's capacitance and
# the nominal resistance, so the SPEF of each corner is scaled the same way.
set views {
  slow {stdcell sg13g2_stdcell_slow_1p08V_125C sram slow_1p08V_125C cap 1.12}
  typ  {stdcell sg13g2_stdcell_typ_1p20V_25C   sram typ_1p20V_25C   cap 1.0}
  fast {stdcell sg13g2_stdcell_fast_1p32V_m40C sram fast_1p32V_m55C cap 0.88}
}
if {![dict exists $views $corner]} {
  error "unknown corner $corner"
}
set view [dict get $views $corner]
read_liberty $platform/lib/[dict get $view stdcell].lib
read_liberty $pdk/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_[dict get $view sram].lib
read_db $odb

# A case from tests/cases edits the design in memory.
if {[info exists ::env(VXU_CASE)] && $::env(VXU_CASE) ne ""} {
  puts "applying case $::env(VXU_CASE)"
  source $::env(VXU_CASE)
}

# CORNER-FREE VIEWS
# Written with the slow session, before extraction, which drops the router's patches.
if {$corner eq "slow"} {
  source $project/flow/outline.tcl
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # ABSTRACT
  # The die polygon gives the quarter system obstructions on every layer, so the tool obstructs the
  # whole rectangle up to TopMetal2. Each obstruction becomes the L instead, an OVERLAP polygon gives
  # the outline, and TopVia2 and TopMetal2 stay free for the chip's supply straps.
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [$wire getTechVia]
          if {$via eq "NULL"} {
            set via [$wire getBlockVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$wire getTechLayer]
        }
        if {[$layer getName] in {TopVia2 TopMetal2}} {
          error "net [$net getName] has a supply wire on [$layer getName], which the abstract leaves free"
        }
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $work/vxu_tool.lef
  set stream [open $work/vxu_tool.lef]
  set lines [split [read $stream] "\n"]
  close $stream
  set outline [join [lmap value [vxu::die_outline] {format %.3f $value}]]
  set die [list 0 0 [format %g $vxu::die_width] [format %g $vxu::die_height]]
  set first [lsearch -exact $lines "  OBS"]
  set last [lsearch -exact -start $first $lines "  END"]
  if {$first < 0 || $last < 0} {
    error "no OBS section in the abstract that write_abstract_lef wrote"
  }
  set obstructions [list "  OBS" "    LAYER OVERLAP ;" "      POLYGON $outline ;"]
  foreach line [lrange $lines [expr {$first + 1}] [expr {$last - 1}]] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      continue
    }
    if {![regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2] || [list $x1 $y1 $x2 $y2] ne $die} {
      error "abstract obstruction '[string trim $line]' is not the whole die"
    }
    if {$layer ni {TopVia2 TopMetal2}} {
      lappend obstructions "    LAYER $layer ;" "      POLYGON $outline ;"
    }
  }
  set lines [concat [lrange $lines 0 [expr {$first - 1}]] $obstructions [lrange $lines $last end]]

  # PIN ANTENNAS
  # The tool's abstract has no antenna values, so the chip's check would not see the gates and
  # diffusion behind a port. Each port sums the cell pins on its net, each at its largest value over
  # the layers that the cells' LEFs give, and states the sum for all layers.
  set antenna {}
  set described {}
  foreach lef [list $platform/lef/sg13g2_stdcell.lef $pdk/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef] {
    set stream [open $lef]
    set pin ""
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^MACRO (\S+)} $line -> macro]} {
        dict set described $macro 1
        set pin ""
      } elseif {[regexp {^\s*PIN (\S+)} $line -> pin]} {
        continue
      } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA (\S+)} $line -> kind area]} {
        set key [list $macro $pin $kind]
        if {![dict exists $antenna $key] || $area > [dict get $antenna $key]} {
          dict set antenna $key $area
        }
      }
    }
    close $stream
  }
  set areas {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
      continue
    }
    set sums {GATE 0.0 DIFF 0.0}
    foreach iterm [[$bterm getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![dict exists $described [$master getName]]} {
        error "port [$bterm getName] reaches [$master getName], whose LEF antenna values are not read"
      }
      set pin [[$iterm getMTerm] getName]
      foreach kind {GATE DIFF} {
        set key [list [$master getName] $pin $kind]
        if {[dict exists $antenna $key]} {
          dict set sums $kind [expr {[dict get $sums $kind] + [dict get $antenna $key]}]
        }
      }
    }
    dict set areas [$bterm getName] $sums
  }
  set annotated {}
  set pin ""
  foreach line $lines {
    lappend annotated $line
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
      continue
    }
    if {$line eq "    USE SIGNAL ;" && [dict exists $areas $pin]} {
      set gate [dict get $areas $pin GATE]
      set diff [dict get $areas $pin DIFF]
      if {$diff > 0} {
        lappend annotated [format "    ANTENNADIFFAREA %.4f ;" $diff]
      }
      if {$gate > 0} {
        lappend annotated "    ANTENNAMODEL OXIDE1 ;" [format "      ANTENNAGATEAREA %.4f ;" $gate]
      }
    }
  }
  set lines $annotated
  set stream [open $out/vxu.lef w]
  puts -nonewline $stream [join $lines "\n"]
  close $stream

  # PIN ORDER
  # One line per pin shape, edge by edge in the order along it; supply pins are the TopMetal1 straps.
  set rows {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[$bterm getSigType] in {POWER GROUND}} {
          lassign [list strap $x] edge along
        } else {
          lassign [vxu::pin_edge $x $y] edge along
        }
        if {$edge eq "other"} {
          error "pin [$bterm getName] at $x $y um lies on no edge of the block"
        }
        set rank [lsearch {west south notch_west notch_south strap} $edge]
        set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
        set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
        lappend rows [list $rank $along [$bterm getName] [string tolower [$bterm getIoType]] \
          [[$box getTechLayer] getName] $x $y $width $height $edge]
      }
    }
  }
  set stream [open $out/vxu_pins.txt w]
  puts $stream "# revision $revision: pin direction layer x_um y_um width_um height_um edge"
  foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
    lassign $row rank along name direction layer x y width height edge
    puts $stream [format "%s %s %s %.3f %.3f %.3f %.3f %s" $name $direction $layer $x $y $width $height $edge]
  }
  close $stream

  # NETLIST
  # Fill and other cells without signal pins stay out.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set types [lmap mterm [$master getMTerms] {$mterm getSigType}]
      if {[llength [lsearch -all -inline -regexp -not $types {^(POWER|GROUND)$}]] == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/vxu.v
}

# PARASITICS
# The platform's rules (the kit's nominal set from a reference extractor) are the only calibrated set.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor [dict get $view cap] -gndc_factor [dict get $view cap]
write_spef $out/vxu_$corner.spef
read_spef $out/vxu_$corner.spef

# TIMING VIEW
# The view is written from a run-time copy of the functional SDC without set_driving_cell, because
# write_timing_model counts the port's driving cell into every arc.
set source [open $sdc_dir/vxu_func.sdc]
set lines [split [read $source] "\n"]
close $source
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    if {[string index [string trimright $line] end] eq "\\"} {
      error "set_driving_cell continues over several lines in $sdc_dir/vxu_func.sdc"
    }
    incr dropped
    continue
  }
  lappend kept $line
}
set stream [open $work/vxu_func_undriven.sdc w]
puts -nonewline $stream [join $kept "\n"]
close $stream
puts "VXU hand-off: $dropped set_driving_cell lines left out of $work/vxu_func_undriven.sdc"

set ::clock_tree_built 1
read_sdc $work/vxu_func_undriven.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name vxu_${revision}_$corner $out/vxu_$corner.lib
puts "VXU hand-off: revision $revision, $corner views written to $out"
