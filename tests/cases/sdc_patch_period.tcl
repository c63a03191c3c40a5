# BAD INPUT
# Revision B's functional constraints also relax the core clock to 8.0 ns.
set expected {vxu_func.sdc line 2 changed}

dict set patched vxu_func.sdc [string map {"-name clk -period 7.299" "-name clk -period 8.0"} [dict get $patched vxu_func.sdc]]
puts "case: clk period 8.0 ns in vxu_func.sdc"
