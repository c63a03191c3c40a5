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

proc vxu::clock_figures {report database parasitics} {
  set out [open $report w]
  puts $out "database: $database"
  puts $out "corner: slow_1p08V_125C, mode func, parasitics: $parasitics"
  puts $out "arrival of the rising clock edge at each sink, from the clock port"

  set faults {}
  foreach clock {clk hclk} {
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
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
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

