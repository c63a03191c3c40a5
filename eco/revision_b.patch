--- a/constraints/vxu_flow.sdc
+++ b/constraints/vxu_flow.sdc
@@ -25,9 +25,9 @@
 set_output_delay {*}$core -min 0.0 [get_ports {op_ready cpl_valid cpl_status[*]}]
 
 # CORE CLOCK: LOAD AND STORE
-set_input_delay {*}$core -max 3.3 [get_ports {ld_valid ld_data[*] st_ready}]
+set_input_delay {*}$core -max 4.0 [get_ports {ld_valid ld_data[*] st_ready}]
 set_input_delay {*}$core -min 0.0 [get_ports {ld_valid ld_data[*] st_ready}]
-set_output_delay {*}$core -max 3.3 [get_ports {ld_ready st_valid st_data[*]}]
+set_output_delay {*}$core -max 4.0 [get_ports {ld_ready st_valid st_data[*]}]
 set_output_delay {*}$core -min 0.0 [get_ports {ld_ready st_valid st_data[*]}]
 
 # CORE CLOCK: SCAN CHAINS 0 TO 6 AND TEST CONTROLS
--- a/constraints/vxu_func.sdc
+++ b/constraints/vxu_func.sdc
@@ -29,9 +29,9 @@
 set_output_delay {*}$core -min 0.0 [get_ports {op_ready cpl_valid cpl_status[*]}]
 
 # CORE CLOCK: LOAD AND STORE
-set_input_delay {*}$core -max 3.3 [get_ports {ld_valid ld_data[*] st_ready}]
+set_input_delay {*}$core -max 4.0 [get_ports {ld_valid ld_data[*] st_ready}]
 set_input_delay {*}$core -min 0.0 [get_ports {ld_valid ld_data[*] st_ready}]
-set_output_delay {*}$core -max 3.3 [get_ports {ld_ready st_valid st_data[*]}]
+set_output_delay {*}$core -max 4.0 [get_ports {ld_ready st_valid st_data[*]}]
 set_output_delay {*}$core -min 0.0 [get_ports {ld_ready st_valid st_data[*]}]
 
 # CORE CLOCK: SCAN CHAINS 0 TO 6 AND TEST CONTROLS
--- a/constraints/vxu_shift.sdc
+++ b/constraints/vxu_shift.sdc
@@ -29,9 +29,9 @@
 set_output_delay {*}$core -min 0.0 [get_ports {op_ready cpl_valid cpl_status[*]}]
 
 # CORE CLOCK: LOAD AND STORE
-set_input_delay {*}$core -max 3.3 [get_ports {ld_valid ld_data[*] st_ready}]
+set_input_delay {*}$core -max 4.0 [get_ports {ld_valid ld_data[*] st_ready}]
 set_input_delay {*}$core -min 0.0 [get_ports {ld_valid ld_data[*] st_ready}]
-set_output_delay {*}$core -max 3.3 [get_ports {ld_ready st_valid st_data[*]}]
+set_output_delay {*}$core -max 4.0 [get_ports {ld_ready st_valid st_data[*]}]
 set_output_delay {*}$core -min 0.0 [get_ports {ld_ready st_valid st_data[*]}]
 
 # CORE CLOCK: SCAN CHAINS 0 TO 6 AND TEST CONTROLS
