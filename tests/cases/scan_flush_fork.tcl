# BAD INPUT
# The second flop of chain 5 also takes its scan data from scan_in[5], so the chain forks at its input.
set expected {forks after scan_in}

set port_net [[$block findBTerm "scan_in\[5\]"] getNet]
set first [lindex [scan::successors $port_net] 0 1]
set second [lindex [scan::successors [[$first findITerm Q] getNet]] 0 1]
set data_pin [$second findITerm SCD]
$data_pin disconnect
$data_pin connect $port_net
puts "case: SCD of [$second getName] moved to scan_in\[5\]"
