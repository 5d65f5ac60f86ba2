# Repair on the routed database: timing on extracted parasitics at both corners, with the rerouting and extraction
# that laypnr's repair_routed_timing does round by round, keeping only rounds that gain. The flow's own repairs
# judge estimates, and hold buffers that they put on shared paths left the tile 50 ps short of setup after
# routing (T-F4).
source $::env(SCRIPTS_DIR)/load.tcl
if {[info exists ::env(REPAIR_SDC)]} {
  # The port budgets count from the register nearest the mean clock arrival. The flow's SDC picked it after the
  # tree on estimated wires, and at the top that register came some 40 ps off the routed mean at the fast
  # corner, so sign-off found hold misses behind the stream inputs that the repair had not seen (S-F8). The
  # design's constraints are read here once the routed wires are extracted and handed to the timer
  # (-for_timing), so the pick and the top's outside register follow the routed tree. Without it the timer saw
  # no wires while the constraints were read, which put the outside register 320 ps early.
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$::env(REPAIR_INPUT)
  if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  set ::clock_tree_built 1
  read_sdc $::env(REPAIR_SDC)
} else {
  load_design $::env(REPAIR_INPUT) 5_route.sdc
}
set_propagated_clock [all_clocks]

repair_routed_timing -setup_margin $::env(REPAIR_SETUP_MARGIN) -hold_margin $::env(REPAIR_HOLD_MARGIN)

extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "routed repair: setup slack [format %.1f [sta::worst_slack -max]] ps, hold slack [format %.1f [sta::worst_slack -min]] ps"
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_route.odb
if {[info exists ::env(REPAIR_SDC)]} {
  write_sdc $::env(RESULTS_DIR)/5_route.sdc
}
