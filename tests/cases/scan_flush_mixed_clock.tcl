# BAD INPUT
# The first flop of chain 3 is clocked from hclk while it stays on its clk chain.
set expected {mixes clocks}

set flop [lindex [scan::successors [[$block findBTerm "scan_in\[3\]"] getNet]] 0 1]
set clock_pin [$flop findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm hclk] getNet]
puts "case: CLK of [$flop getName] moved to hclk"
