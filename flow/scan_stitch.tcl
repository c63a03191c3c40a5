namespace eval vxu {}

set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop belongs to the port that its clock comes from, through buffers, inverters and clock gates.
proc vxu::clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set source ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set source $iterm
      }
    }
    if {$source eq "" || [$source getNet] eq "NULL"} {
      return ""
    }
    set net [$source getNet]
  }
  return ""
}

# Scan flops are the instances with a scan data pin; each sits in the chains of its clock.
set flops {}
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL"} {
    continue
  }
  set root [vxu::clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk hclk}} {
    error "scan flop [$inst getName] is clocked from '$root', outside both scan domains"
  }
  set box [$inst getBBox]
  lappend flops [list $root [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# ORDER BY LOCATION
# Flops are ordered along a serpentine of horizontal strips and cut into chains of equal length.
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round(60.0 * $dbu)}]
proc vxu::serpentine {flops strip} {
  set keyed {}
  foreach flop $flops {
    lassign $flop root x y inst
    set band [expr {$y / $strip}]
    set position [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $position $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# A chain ends on a flop with a functional reset that is not a synchronizer's first stage. The
# first stage's output must feed only the second stage, and a flop with a reset gives scan_out a
# known value from reset on in mode func.
set first_stage_pattern {*stage1*}
proc vxu::has_reset {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$reset getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match *tiehi* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc vxu::choose_chain_end {chain pattern} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    set inst [lindex $chain $index]
    if {![string match $pattern [$inst getName]] && [vxu::has_reset $inst]} {
      break
    }
  }
  if {$index == $last} {
    return $chain
  }
  set moved [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $moved]]
}

set chains {}
foreach {domain ports} {clk {0 1 2 3 4 5 6} hclk {7}} {
  set members [vxu::serpentine [lsearch -all -inline -index 0 $flops $domain] $strip]
  set count [llength $ports]
  set total [llength $members]
  if {$total < $count} {
    error "clock $domain has $total scan flops for $count chains"
  }
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set order [vxu::choose_chain_end [lrange $members $first $last] $first_stage_pattern]
    lappend chains [lindex $ports $chain] $order
  }
}

# STITCHING
# The port's own net is used, or the net behind the buffer that port buffering put on it.
proc vxu::port_net {block name} {
  set net [[$block findBTerm $name] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

proc vxu::attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    vxu::drop_constant $old
  }
  $iterm connect $net
}

# A tie cell left without loads goes, with its net.
proc vxu::drop_constant {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        lappend ties [$iterm getInst]
      }
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0 && [llength $ties]} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

set enable [vxu::port_net $block scan_en]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach {port order} $chains {
  set previous [vxu::port_net $block "scan_in\[$port\]"]

  # Port buffering runs before the chains exist and leaves an unread scan input without a buffer, so
  # the chain starts behind one of its own, placed at the port, as every other input does: without it,
  # sign-off found scan_in[1] to scan_in[3] meeting their first flop directly (closure-trunk-30).
  set in_term [$block findBTerm "scan_in\[$port\]"]
  if {$previous eq [$in_term getNet]} {
    set in_net [odb::dbNet_create $block "scan_in_buffered_$port"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$port"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $in_net
    set box [$in_term getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set previous $in_net
  }
  foreach inst $order {
    vxu::attach [$inst findITerm SCE] $enable
    vxu::attach [$inst findITerm SCD] $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The scan output is driven from the last Q through a buffer of its own, in place of the RTL's constant.
  set out_term [$block findBTerm "scan_out\[$port\]"]
  set out_net [$out_term getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    vxu::attach [$buffer findITerm A] $previous
  } else {
    if {$driver ne ""} {
      set tie [$driver getInst]
      $driver disconnect
      odb::dbInst_destroy $tie
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    set box [[lindex $order end] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
  puts "VXU scan chain $port: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# CONSTRAINTS ON THE STITCHED NETLIST
set ::vxu_check_design $::env(OBJECTS_DIR)/3_3_place_gp_stitched.odb
write_db $::vxu_check_design
source $::env(VXU_FLOW_DIR)/check_constraints.tcl
