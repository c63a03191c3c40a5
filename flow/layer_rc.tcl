source $::env(PLATFORM_DIR)/setRC.tcl

# METAL5 AND TOPMETAL1
# The platform's Metal5 capacitance is half of what extraction gives on this design, where Metal5
# carries every signal over the macro rows, and TopMetal1 has no value. Fitted per layer over
# 19,193 routed nets of the second pass against the rules' extraction: Metal5 0.173 to 0.177 and
# TopMetal1 0.130 to 0.138 fF/um. TopMetal1's resistance is its sheet resistance over 1.64 um.
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.75E-04
set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.35E-04
