# BAD INPUT
# The chain that holds a synchronizer first stage is cut right after it and its scan_out is taken
# from that stage, so the chain ends on the first stage.
set expected {synchronizer first stage}

set stage ""
foreach inst [$block getInsts] {
  if {$stage eq "" && [$inst findITerm SCD] ne "NULL" && [string match {*stage1*} [$inst getName]]} {
    set stage $inst
  }
}
set stage_q [[$stage findITerm Q] getNet]

# successor of the stage and scan_out of its chain
set successor [lindex [scan::successors $stage_q] 0 1]
set net $stage_q
while {[lindex [set next [lindex [scan::successors $net] 0]] 0] eq "flop"} {
  set net [[[lindex $next 1] findITerm Q] getNet]
}
set port [$block findBTerm [lindex $next 1]]

foreach iterm [$successor getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    $iterm disconnect
  }
}
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer_input [[$iterm getInst] findITerm A]
  }
}
$buffer_input disconnect
$buffer_input connect $stage_q
puts "case: [$port getName] taken from [$stage getName], [$successor getName] cut off"
