# Repair on the routed database: timing on extracted parasitics at both corners, with the rerouting and extraction
# that laypnr's repair_routed_timing does round by round, keeping only rounds that gain. The flow's own repairs
# judge estimates, and hold buffers that they put on shared paths left the tile 50 ps short of setup after
# routing (T-F4).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPAIR_INPUT) 5_route.sdc
set_propagated_clock [all_clocks]

repair_routed_timing -setup_margin $::env(REPAIR_SETUP_MARGIN) -hold_margin $::env(REPAIR_HOLD_MARGIN)

extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "routed repair: setup slack [format %.1f [sta::worst_slack -max]] ps, hold slack [format %.1f [sta::worst_slack -min]] ps"
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_route.odb
