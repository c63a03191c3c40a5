# CLOCKS
create_clock -name clk -period 7.299 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# CORE CLOCK: OPERATION AND COMPLETION
set_input_delay {*}$core -max 2.6 [get_ports {op_valid op_data[*] cpl_ready}]
set_input_delay {*}$core -min 0.0 [get_ports {op_valid op_data[*] cpl_ready}]
set_output_delay {*}$core -max 2.6 [get_ports {op_ready cpl_valid cpl_status[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {op_ready cpl_valid cpl_status[*]}]

# CORE CLOCK: LOAD AND STORE
set_input_delay {*}$core -max 3.3 [get_ports {ld_valid ld_data[*] st_ready}]
set_input_delay {*}$core -min 0.0 [get_ports {ld_valid ld_data[*] st_ready}]
set_output_delay {*}$core -max 3.3 [get_ports {ld_ready st_valid st_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {ld_ready st_valid st_data[*]}]

# CORE CLOCK: SCAN CHAINS 0 TO 6 AND TEST CONTROLS
# scan_en and test_mode have no case analysis here, so that the flow repairs hold on the shift paths too.
set_input_delay {*}$core -max 2.6 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set_output_delay {*}$core -max 2.6 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
# Both are held in mode func and change only at the 40 ns shift period, which sign-off times in its
# own modes, so the flow keeps their hold check and drops their setup check against the core clock.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# FABRIC CLOCK: AHB-LITE, INTERRUPT AND RESET
# hresetn is asserted asynchronously but released on an hclk edge, so its release is timed as an hclk input.
set_input_delay {*}$fabric -max 8.0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}]
set_input_delay {*}$fabric -min 0.0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}]
set_output_delay {*}$fabric -max 8.0 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_output_delay {*}$fabric -min 0.0 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]

# FABRIC CLOCK: SCAN CHAIN 7
set_input_delay {*}$fabric -max 8.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[7]}]

# ASYNCHRONOUS CORE RESET
# rst_n only reaches the reset synchronizer, so its delay is bounded by one core period and it has no hold check.
set_max_delay 7.299 -ignore_clock_latency -from [get_ports rst_n]
# Assertion is asynchronous and release is resynchronized, so hold at the synchronizer does not apply.
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS
# Request and acknowledge pass through two-stage synchronizers and the held data is stable for two destination cycles, so one core period bounds each crossing.
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Same bound for configuration and read requests travelling from the fabric into the core.
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Crossings have no common edge, so hold between the two clocks is not meaningful.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Same in the other direction.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# LOAD AND STORE MARGIN
# The flow closes the load/store ports at revision B's 4.0 ns as well, over the 3.3 ns above. The ECO
# that moves them to the south edge may not move a flop, and at 3.3 ns release attempt 14 left 0.17 ns
# on the load inputs, where revision B takes 0.7 ns away; its ECO then stopped at -0.45 ns.
set_input_delay {*}$core -max 4.0 [get_ports {ld_valid ld_data[*] st_ready}]
set_output_delay {*}$core -max 4.0 [get_ports {ld_ready st_valid st_data[*]}]
