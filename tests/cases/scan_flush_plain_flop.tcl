# BAD INPUT
# A flop without scan input is added on the core clock, as if scan replacement had missed it.
set expected {flops have no scan input}

set flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] case_plain_flop]
[$flop findITerm CLK] connect [[$block findBTerm clk] getNet]
puts "case: plain flop [$flop getName] added on clk"
