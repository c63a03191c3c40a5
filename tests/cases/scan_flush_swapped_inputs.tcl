# BAD INPUT
# The first flops of chains 0 and 7 swap their scan inputs, so scan_in[0] shifts the hclk chain
# out at scan_out[7] and scan_in[7] the clk chain out at scan_out[0].
set expected {shifts on hclk, not clk}

set core_net [[$block findBTerm "scan_in\[0\]"] getNet]
set fabric_net [[$block findBTerm "scan_in\[7\]"] getNet]
set core_pin [lindex [scan::successors $core_net] 0 1]
set fabric_pin [lindex [scan::successors $fabric_net] 0 1]
foreach {flop net} [list $core_pin $fabric_net $fabric_pin $core_net] {
  set data_pin [$flop findITerm SCD]
  $data_pin disconnect
  $data_pin connect $net
}
puts "case: scan inputs of [$core_pin getName] and [$fabric_pin getName] swapped"
