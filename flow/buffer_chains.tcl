namespace eval vxu {}

# REBUFFER CHAINS
# Timing repair can string dozens of single-fanout rebuffer cells along a side path, which then
# sets the worst slack. Chains of four or more are taken out and the path is repaired again
# without buffering.
proc vxu::rebuffer_chains {} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        dict set chained [$inst getName] [[$iterm getInst] getName]
      }
    }
  }

  # A chain is followed back from each buffer to its first member.
  set members {}
  dict for {name previous} $chained {
    set length 1
    set cursor $name
    while {[dict exists $chained $cursor] && $length < 1000} {
      set cursor [dict get $chained $cursor]
      incr length
    }
    if {$length >= 4} {
      lappend members $name $previous
    }
  }
  return [lsort -unique $members]
}

proc vxu::remove_rebuffer_chains {} {
  set names [vxu::rebuffer_chains]
  puts "VXU rebuffer chains: [llength $names] buffers in chains of four or more"
  # remove_buffers with no argument strips every buffer, the clock tree too.
  if {[llength $names] == 0} {
    return
  }
  remove_buffers {*}$names
  estimate_parasitics -placement
  repair_timing -setup -skip_buffering -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  detailed_placement
  puts "VXU rebuffer chains left: [llength [vxu::rebuffer_chains]]"
}
