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
# Both clocks come from the tester's clock in shift, and hclk's rising edge at its port lies within 2.5 ns of
# clk's, early or late (Sicklebill-PRT integration notes, Scan). The lockup latches' hops between the domains are
# timed against that window, which the uncertainty between the two clocks adds to their own.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks hclk] -setup 2530
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks hclk] -hold 2508
set_clock_uncertainty -from [get_clocks hclk] -to [get_clocks clk] -setup 2530
set_clock_uncertainty -from [get_clocks hclk] -to [get_clocks clk] -hold 2508

# The functional crossings start at flops and ports and end in synchronisers or in words that a handshake holds.
# No flop loads its data input in shift, so they keep the functional bound of one core period on the wire and no
# hold requirement. Only the hops start at latches, and the clocks' relation above times them.
set core_sources [concat [all_registers -edge_triggered -clock clk] $core_inputs [get_ports {rst_n scan_in[*]}]]
set fabric_sources [concat [all_registers -edge_triggered -clock hclk] \
  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]]
set_max_delay 888 -ignore_clock_latency -from $core_sources -to [get_clocks hclk]   ;# synchronised or held, wire only
set_max_delay 888 -ignore_clock_latency -from $fabric_sources -to [get_clocks clk]   ;# synchronised, wire only
set_false_path -hold -from $core_sources -to [get_clocks hclk]   ;# functional crossing, unused in shift
set_false_path -hold -from $fabric_sources -to [get_clocks clk]   ;# functional crossing, unused in shift
# hresetn keeps its functional bound into the core's synchroniser.
set_max_delay 1544 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk]   ;# asynchronous assertion, synchronised
