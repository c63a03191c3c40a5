namespace eval vxu {}

# CHECK-BIT READ REGISTERS
# Global placement is not timing driven, so the lanes' registers for the check-bit macros' read data
# are drawn to the lanes' decoders, and the macro's read cycle carries the whole crossing from the
# west arm. Each register is set on the line from its macro pin to the centre of its loads, at the
# point where the read stage and the decode stage keep equal slack.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc vxu::centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc vxu::place_centre {inst point} {
  set box [$inst getBBox]
  lassign $point x y
  $inst setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
}

# REGISTERS ON THE MACRO OUTPUTS
set registers {}
foreach macro {u_rfc_a/u_macro u_rfc_b/u_macro u_rbc/u_macro} {
  foreach pin [[$block findInst $macro] getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    foreach load [[$pin getNet] getITerms] {
      if {![$load isInputSignal] || [[$load getMTerm] getName] ne "D"} {
        continue
      }
      set register [$load getInst]
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [[[$register findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SCD SCE}} {
          lassign [vxu::centre [$iterm getBBox]] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count == 0} {
        continue
      }
      set port [[$pin getMTerm] getName]
      regexp {^([A-Z]+)_DOUT\[([0-9]+)\]$} $port -> side bit
      lappend registers [list $register [vxu::centre [$pin getBBox]] \
        [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] "[lindex [split $macro /] 0] $side lane [expr {$bit / 7}]"]
    }
  }
}

# WIRE-FREE SLACK OF BOTH STAGES
# Read stage with every register at its pin, decode stage with every register at its loads.
foreach entry $registers {
  vxu::place_centre [lindex $entry 0] [lindex $entry 1]
}
estimate_parasitics -placement
set read_slack {}
foreach entry $registers {
  lappend read_slack [get_property [sta::find_pin "[[lindex $entry 0] getName]/D"] slack_max]
}

foreach entry $registers {
  vxu::place_centre [lindex $entry 0] [lindex $entry 2]
}
estimate_parasitics -placement
set decode_slack {}
foreach entry $registers {
  lappend decode_slack [get_property [sta::find_pin "[[lindex $entry 0] getName]/Q"] slack_max]
}

# BALANCE POINT
# With a wire delay of k per unit length over the Manhattan distance L from pin to loads, the
# register at fraction f leaves the read stage a - k f L and the decode stage b - k (1 - f) L.
# k is 0.82 ns/mm, the fit of read-stage slack against pin distance over the 112 check-bit read
# registers of the placed floorplan (slow corner, placement parasitics, after the placement repair).
set wire_delay [expr {0.82 / 1000.0 / $dbu}]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [$inst getBBox]
  }
}
set margin [expr {round(12.0 * $dbu)}]
set groups {}
foreach entry $registers a $read_slack b $decode_slack {
  lassign $entry register pin loads group
  lassign $pin pin_x pin_y
  lassign $loads load_x load_y
  set length [expr {abs($load_x - $pin_x) + abs($load_y - $pin_y)}]
  set fraction 0.0
  if {$length > 0} {
    set fraction [expr {($a - $b + $wire_delay * $length) / (2.0 * $wire_delay * $length)}]
    set fraction [expr {min(1.0, max(0.0, $fraction))}]
  }
  set x [expr {round($pin_x + $fraction * ($load_x - $pin_x))}]
  set y [expr {round($pin_y + $fraction * ($load_y - $pin_y))}]

  # A point on a macro or its halo goes to the nearer edge above or below it, for the legalizer.
  for {set pass 0} {$pass < 4} {incr pass} {
    set clear 1
    foreach box $obstacles {
      if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
        set clear 0
        set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $margin : [$box yMax] + $margin}]
      }
    }
    if {$clear} {
      break
    }
  }
  vxu::place_centre $register [list $x $y]

  # The register's own tie cells go with it, or each leaves a tie net across the die.
  foreach iterm [$register getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] && [[[$pin getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
        vxu::place_centre [$pin getInst] [list $x $y]
      }
    }
  }

  set read [expr {$a - $wire_delay * $fraction * $length}]
  set decode [expr {$b - $wire_delay * (1.0 - $fraction) * $length}]
  dict lappend groups $group [list $fraction [expr {min($read, $decode)}] [expr {$length / double($dbu)}]]
}

# CLOCK GATES OF THE MOVED REGISTERS
# On their lane's gated clock the moved registers stretched the gate's tree across the die, and the
# tree hook then padded every branch to the latest one. Each gate therefore gets a copy with the same
# inputs among its moved registers.
set moved {}
foreach entry $registers {
  set register [lindex $entry 0]
  set clock [[$register findITerm CLK] getNet]
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
      dict lappend moved [[$iterm getInst] getName] $register
    }
  }
}
dict for {name members} $moved {
  set gate [$block findInst $name]
  regexp {g_lane.([0-9]).\.u_lane/u_([a-z_]+)_gate} [string map {\\ {}} $name] -> lane stage
  set copy [odb::dbInst_create $block [$gate getMaster] "checkbit_lane${lane}_${stage}_gate"]
  foreach pin {CLK GATE SCE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block "checkbit_lane${lane}_${stage}_clock"]
  [$copy findITerm GCLK] connect $net
  set sum_x 0
  set sum_y 0
  foreach register $members {
    set pin [$register findITerm CLK]
    $pin disconnect
    $pin connect $net
    lassign [vxu::centre [$register getBBox]] x y
    incr sum_x $x
    incr sum_y $y
  }
  vxu::place_centre $copy [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  $copy setPlacementStatus PLACED
  puts "VXU check bits: [$copy getName] clocks [llength $members] registers"
}
estimate_parasitics -placement

dict for {group rows} $groups {
  set fractions [lmap row $rows {lindex $row 0}]
  set slacks [lmap row $rows {lindex $row 1}]
  set lengths [lmap row $rows {lindex $row 2}]
  puts [format "VXU check bits: %-22s f %.2f to %.2f, %4.0f to %4.0f um, balanced slack %.3f ns" $group \
    [tcl::mathfunc::min {*}$fractions] [tcl::mathfunc::max {*}$fractions] \
    [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [tcl::mathfunc::min {*}$slacks]]
}
