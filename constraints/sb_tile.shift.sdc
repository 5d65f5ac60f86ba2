# CLOCK
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays carry 10% in place of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# MODE
# Shift mode: scan enable held on, and test_mode holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# The bus plan, Tile port budgets: inputs are given as their arrival at the pin, outputs as the time by which the
# tile drives its pin, both from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# BROADCAST INTAKE
set_input_delay {*}$outside -max 350 [get_ports {bc_valid bc_mask[*] bc_part[*] bc_tuple[*] bc_flush}]
set_input_delay {*}$outside -min 0 [get_ports {bc_valid bc_mask[*] bc_part[*] bc_tuple[*] bc_flush}]

# RETURN
# Revised from 300 ps, since rt_ready reached the pin 327 ps after the mean arrival in flat timing (S-F6).
set_input_delay {*}$outside -max 350 [get_ports rt_ready]
set_input_delay {*}$outside -min 0 [get_ports rt_ready]

# REFILL
# Revised from 350 ps, since the refill words reached the pins 571 ps after the mean arrival in flat timing (S-F6),
# and they go straight into a register.
set_input_delay {*}$outside -max 600 [get_ports {rf_valid rf_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rf_valid rf_data[*]}]

# RESET
# The core reset comes from a register of the row in the spine and is timed as data, with the broadcast budget.
set_input_delay {*}$outside -max 350 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# SCAN
set_input_delay {*}$outside -max 350 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]

# OUTPUTS
# The analysis takes the setup uncertainty off the required time itself, so the outside delay is the period less
# the uncertainty and the 300 ps budget.
set output_budget 300
set output_delay [expr {$period - 30 - $output_budget}]
set tile_outputs [get_ports {bc_credit[*] rt_valid rt_data[*] rt_keep[*] rt_last rt_user[*] fl_pop[*] tile_ready flush_done scan_out[*]}]
set_output_delay {*}$outside -max $output_delay $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs
