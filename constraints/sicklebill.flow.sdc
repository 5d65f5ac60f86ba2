source constraints/sicklebill.func.sdc

# Layout leaves the scan enable and test mode free, so that both get buffer trees and the shift paths get hold
# repair as well. Sign-off holds them in each mode by that mode's file.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# CORE RESET IN SHIFT
# In shift mode rst_n is a synchronous input on clk, which sign-off holds to the shift file's minimum input delay,
# so its hold is repaired here too. Only the synchroniser's asynchronous clear keeps no hold requirement.
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_core_reset.u_reset_sync.stage_*/RESETN}]   ;# asynchronous clear
