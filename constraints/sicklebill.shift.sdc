source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs sit inside the tiles, so their 10% derate is part of the tile's timing views.

# MODE
# Scan shift: every flop loads its scan input, clock gates are held open and the reset synchroniser is bypassed.
set_case_analysis 1 [get_ports scan_en]   ;# shift mode
set_case_analysis 1 [get_ports test_mode]   ;# shift mode

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# SCAN PORTS
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# CORE RESET
# With the synchroniser bypassed, the tester drives rst_n as a synchronous input on clk.
set_input_delay {*}$core -max 2000 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
# While test_mode is 1 a released rst_n holds the synchroniser's output high whatever its stages hold, so the
# release of their asynchronous clear has no removal requirement. Recovery keeps the input budget.
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_core_reset.u_reset_sync.stage_*/RESETN}]   ;# bypassed synchroniser

# INGEST, EGRESS AND REFILL
# The tester holds the functional ports during shift, and they keep their functional budgets.
set core_inputs [get_ports {in_tvalid in_tdata[*] in_tkeep[*] in_tlast eg_tready rf_valid rf_data[*]}]
set core_outputs [get_ports {in_tready eg_tvalid eg_tdata[*] eg_tkeep[*] eg_tlast eg_tuser[*] rf_ready}]
set_input_delay {*}$core -max 400 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 400 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AHB-LITE
set fabric [at_mean_arrival hclk]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 1100 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 1100 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# CLOCK CROSSINGS
# clk and hclk stay asynchronous in shift. The functional crossings keep their bound of one core period, which
# the same wires meet in functional mode, and have no hold requirement across the boundary.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]   ;# synchronised or held, wire only
set_max_delay 888 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]   ;# synchronised, wire only
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]   ;# asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]   ;# asynchronous clocks
# hresetn also enters a core-clock synchroniser. Its arrival already holds the bus's 1100 ps budget, so its
# bound is that budget plus one core period.
set_max_delay 1988 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
