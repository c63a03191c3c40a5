# BAD INPUT
# The tenth link of chain 2 is cut: that flop's SCD is left unconnected, so the chain stops short
# of scan_out[2] and every flop after the cut is on no chain.
set expected {without reaching scan_out}

set net [[$block findBTerm "scan_in\[2\]"] getNet]
for {set link 0} {$link < 10} {incr link} {
  set flop [lindex [scan::successors $net] 0 1]
  set net [[$flop findITerm Q] getNet]
}
puts "case: SCD of [$flop getName] disconnected"
[$flop findITerm SCD] disconnect
