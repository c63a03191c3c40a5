namespace eval scan {}

read_db $::env(VXU_SCAN_DB)
set block [ord::get_db_block]
set output_dir $::env(VXU_SCAN_OUT)
file mkdir $output_dir

# CELL CLASSES
# Buffers, inverters and delay cells pass a scan or clock signal on; every other cell ends a trace.
proc scan::repeater_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|dlygate|dlygate4sd\d)_} $master]} {
    return buffer
  }
  if {[regexp {^sg13g2_inv_} $master]} {
    return inverter
  }
  return ""
}

proc scan::output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan::driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return [list none ""]
}

# FORWARD TRACE
# Returns every scan data pin and output port reached from a net through repeaters, each with its
# inversion parity and the number of repeaters passed.
proc scan::successors {net {parity 0} {repeaters 0} {depth 0}} {
  set found {}
  if {$depth > 32} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $parity $repeaters]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst $parity $repeaters]
      continue
    }
    set kind [scan::repeater_kind $inst]
    if {$kind eq ""} {
      continue
    }
    set out [scan::output_iterm $inst]
    if {$out eq "" || [$out getNet] eq "NULL"} {
      continue
    }
    set flip [expr {$kind eq "inverter" ? 1 : 0}]
    lappend found {*}[scan::successors [$out getNet] [expr {$parity ^ $flip}] [expr {$repeaters + 1}] [expr {$depth + 1}]]
  }
  return $found
}

# BACKWARD TRACE
# Follows a net back through repeaters and clock gates to the port it comes from.
proc scan::root_port {net {through_gates 1}} {
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [scan::driver $net] type source
    if {$type eq "port"} {
      return $source
    }
    if {$type eq "none"} {
      return "undriven"
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[scan::repeater_kind $inst] ne ""} {
      set input [$inst findITerm A]
    } elseif {$through_gates && [string match sg13g2_slgcp_* $master]} {
      set input [$inst findITerm CLK]
    } else {
      return "cell $master [$inst getName]"
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return "undriven"
    }
    set net [$input getNet]
  }
  return "too deep"
}

proc scan::clock_of {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return "unclocked"
  }
  return [scan::root_port [$pin getNet]]
}

# BAD INPUT
# A case edits the design in memory and may use the trace procedures above.
if {[info exists ::env(VXU_SCAN_CASE)] && $::env(VXU_SCAN_CASE) ne ""} {
  puts "applying case $::env(VXU_SCAN_CASE)"
  source $::env(VXU_SCAN_CASE)
}

# SCAN FLOPS
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  } elseif {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    lappend plain_flops [$inst getName]
  }
}
puts "scan flops: [llength $scan_flops]"

set errors {}
if {[llength $plain_flops]} {
  lappend errors "[llength $plain_flops] flops have no scan input: [lrange $plain_flops 0 9]"
}
set enable_faults {}
foreach inst $scan_flops {
  set pin [$inst findITerm SCE]
  set source [expr {[$pin getNet] eq "NULL" ? "undriven" : [scan::root_port [$pin getNet] 0]}]
  if {$source ne "scan_en"} {
    lappend enable_faults "[$inst getName] ($source)"
  }
}
if {[llength $enable_faults]} {
  lappend errors "[llength $enable_faults] scan flops take SCE from elsewhere than scan_en: [lrange $enable_faults 0 9]"
}

# CHAINS
# Chains 0 to 6 shift on clk and chain 7 on hclk.
set chain_clock {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 hclk}
set on_chain [dict create]
set rows {}
foreach chain {0 1 2 3 4 5 6 7} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set parity 0
  set repeaters 0
  set members {}
  set clocks [dict create]
  set ending ""
  while {1} {
    set next [scan::successors $net $parity $repeaters]
    if {[llength $next] == 0} {
      set ending "ends at [expr {[llength $members] ? [[lindex $members end] getName] : "scan_in\[$chain\]"}] without reaching scan_out\[$chain\]"
      break
    }
    if {[llength $next] > 1} {
      set names [lmap item $next {expr {[lindex $item 0] eq "port" ? [lindex $item 1] : [[lindex $item 1] getName]}}]
      set ending "forks after [expr {[llength $members] ? [[lindex $members end] getName] : "scan_in\[$chain\]"}] into [lrange $names 0 4]"
      break
    }
    lassign [lindex $next 0] type target parity repeaters
    if {$type eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        set ending "reaches $target instead of scan_out\[$chain\]"
      }
      break
    }
    if {[dict exists $on_chain [$target getName]]} {
      set ending "meets [$target getName] a second time (chain [dict get $on_chain [$target getName]])"
      break
    }
    dict set on_chain [$target getName] $chain
    lappend members $target
    dict lappend clocks [scan::clock_of $target] [$target getName]
    set net [[$target findITerm Q] getNet]
    if {$net eq "NULL"} {
      set ending "ends at [$target getName], whose Q is unconnected"
      break
    }
  }

  set length [llength $members]
  set clock_names [dict keys $clocks]
  set expected [dict get $chain_clock $chain]
  if {$ending ne ""} {
    lappend errors "chain $chain $ending"
  }
  if {[llength $clock_names] > 1} {
    set counts [lmap name $clock_names {format "%s (%d)" $name [llength [dict get $clocks $name]]}]
    set strays [concat {*}[lmap name $clock_names {expr {$name eq $expected ? [list] : [lrange [dict get $clocks $name] 0 2]}}]]
    lappend errors "chain $chain mixes clocks: [join $counts {, }], for example $strays"
  } elseif {$length && $clock_names ne $expected} {
    lappend errors "chain $chain shifts on $clock_names, not $expected"
  }
  if {$length == 0} {
    lappend errors "chain $chain holds no scan flop"
  } elseif {[string match {*stage1*} [[lindex $members end] getName]]} {
    lappend errors "chain $chain ends on the synchronizer first stage [[lindex $members end] getName]"
  }
  lappend rows [list $chain [join $clock_names /] $length $parity $repeaters \
    [expr {$ending eq "" ? "scan_out\[$chain\]" : "broken"}] \
    [expr {$length ? [[lindex $members 0] getName] : "-"}] \
    [expr {$length ? [[lindex $members end] getName] : "-"}]]
}

set orphans {}
foreach inst $scan_flops {
  if {![dict exists $on_chain [$inst getName]]} {
    lappend orphans [$inst getName]
  }
}
if {[llength $orphans]} {
  lappend errors "[llength $orphans] scan flops are on no chain: [lrange $orphans 0 9]"
}

# REPORT
set report [open $output_dir/scan_chains.rpt w]
set header [format "%-5s %-9s %6s %8s %9s  %-11s %s" chain clock length inverted repeaters end "first and last flop"]
foreach channel [list stdout $report] {
  puts $channel $header
  foreach row $rows {
    puts $channel [format "%-5s %-9s %6d %8d %9d  %-11s %s ... %s" {*}$row]
  }
  puts $channel "scan flops [llength $scan_flops], on chains [dict size $on_chain]"
  foreach error $errors {
    puts $channel "error: $error"
  }
}
close $report

# BENCH PARAMETERS
set parameters [open $output_dir/scan_chains.svh w]
puts $parameters "function automatic integer chain_length(input integer chain);"
puts $parameters "  case (chain)"
foreach row $rows {
  puts $parameters "    [lindex $row 0]: chain_length = [lindex $row 2];"
}
puts $parameters "    default: chain_length = 0;"
puts $parameters "  endcase"
puts $parameters "endfunction"
puts $parameters ""
puts $parameters "function automatic integer chain_inversion(input integer chain);"
puts $parameters "  case (chain)"
foreach row $rows {
  puts $parameters "    [lindex $row 0]: chain_inversion = [lindex $row 3];"
}
puts $parameters "    default: chain_inversion = 0;"
puts $parameters "  endcase"
puts $parameters "endfunction"
close $parameters

# NETLIST FOR THE SHIFT SIMULATION
write_verilog $output_dir/vxu_scan.v

if {[llength $errors]} {
  puts "SCAN STRUCTURE FAIL: [llength $errors] errors"
  exit 1
}
puts "SCAN STRUCTURE PASS: 8 chains, [dict size $on_chain] scan flops"
