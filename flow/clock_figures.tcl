namespace eval vxu {}

# The specification's limits for the core clock tree.
set vxu::insertion_limit 3.0
set vxu::skew_limit 0.6

# SINKS
# Registers and clock gates come from the timer, the macro clock pins by name, so a macro that the
# timer did not count as a register is still measured.
proc vxu::clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach pin [get_pins -quiet -hierarchical {*/u_macro/A_CLK */u_macro/B_CLK}] {
    if {$clock eq "clk"} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  return $sinks
}

# ARRIVALS AT ONE CORNER
# A pin's arrival property spans every corner of the session, so in the flow's two-corner sessions the
# early arrival came from the fast corner. The arrivals are read from the slow scene's report instead.
proc vxu::slow_scene {} {
  set scenes [sta::scenes]
  if {[lsearch -exact $scenes slow] >= 0} {
    return slow
  }
  if {[llength $scenes] == 1} {
    return [lindex $scenes 0]
  }
  return ""
}

proc vxu::rise_arrival {clock pin scene} {
  sta::with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  foreach line [split $text "\n"] {
    if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f" [string trim $line] -> early late]} {
      return [list $early $late]
    }
  }
  return {}
}

proc vxu::clock_figures {report database parasitics} {
  set out [open $report w]
  set faults {}
  set scene [vxu::slow_scene]
  puts $out "database: $database"
  puts $out "corner: slow_1p08V_125C (scene $scene), mode func, parasitics: $parasitics"
  puts $out "arrival of the rising clock edge at each sink, from the clock port"
  set clocks {clk hclk}
  if {$scene eq ""} {
    lappend faults "no slow scene among [sta::scenes]"
    set clocks {}
  }

  foreach clock $clocks {
    set sinks [vxu::clock_sinks $clock]
    if {[dict size $sinks] == 0} {
      lappend faults "$clock: no clock sink found"
      continue
    }
    set earliest ""
    set latest ""
    set macro_earliest ""
    set macro_latest ""
    set registers 0
    set macros 0
    dict for {name pin} $sinks {
      lassign [vxu::rise_arrival $clock $pin $scene] early late
      if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
        lappend faults "$clock: no arrival at $name"
        continue
      }
      if {$latest eq "" || $late > [lindex $latest 0]} {
        set latest [list $late $name]
      }
      if {$earliest eq "" || $early < [lindex $earliest 0]} {
        set earliest [list $early $name]
      }
      if {[string match */u_macro/* $name]} {
        incr macros
        if {$macro_latest eq "" || $late > $macro_latest} {
          set macro_latest $late
        }
        if {$macro_earliest eq "" || $early < $macro_earliest} {
          set macro_earliest $early
        }
      } else {
        incr registers
      }
    }
    if {$latest eq ""} {
      continue
    }
    set insertion [lindex $latest 0]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    puts $out ""
    puts $out "clock $clock: $registers register and gate pins, $macros macro pins"
    puts $out [format "  latest arrival    %7.3f ns  %s" [lindex $latest 0] [lindex $latest 1]]
    puts $out [format "  earliest arrival  %7.3f ns  %s" [lindex $earliest 0] [lindex $earliest 1]]
    if {$macros > 0} {
      puts $out [format "  macro pins        %7.3f to %7.3f ns" $macro_earliest $macro_latest]
    }
    puts $out [format "  insertion         %7.3f ns" $insertion]
    puts $out [format "  skew              %7.3f ns" $skew]

    # Only the core clock has limits; the fabric tree is reported beside it.
    if {$clock eq "clk"} {
      if {$insertion > $vxu::insertion_limit} {
        lappend faults [format "clk: insertion %.3f ns over %.1f ns" $insertion $vxu::insertion_limit]
      }
      if {$skew > $vxu::skew_limit} {
        lappend faults [format "clk: skew %.3f ns over %.1f ns" $skew $vxu::skew_limit]
      }
      if {$macros != 30} {
        lappend faults "clk: $macros macro clock pins measured, 30 expected"
      }
    }
  }

  puts $out ""
  foreach fault $faults {
    puts $out "FAULT $fault"
  }
  if {[llength $faults]} {
    puts $out "CLOCK TREE FAIL"
  } else {
    puts $out "CLOCK TREE PASS"
  }
  close $out
  return $faults
}

