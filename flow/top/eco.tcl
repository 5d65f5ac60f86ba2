# The flow's own extraction gives long wires about a tenth less capacitance than sign-off's (clk_feed_base_2:
# 25.9 against 28.5 fF, S-F9), so the base strip's clock came later against the reference register at sign-off
# than the routed repair saw, and 1,295 stream inputs missed hold at the fast corner by up to 30.6 ps. The routed
# top is therefore timed once more on sign-off's own extraction of it, which gave the same worst setup and hold
# as sign-off to within 0.5 ps, and the misses are repaired on that reading. Only the touched nets are routed
# again.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)

# SIGN-OFF PARASITICS
# ASAP7 has one set of extraction rules, so both corners read the same file. The port budgets are picked again
# on it, as sign-off picks them.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# REPAIR
# The cells barred by the flow stay barred, and the hold buffers are free, as after the clock tree.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*]
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
# The stream inputs have a window of a few picoseconds between setup at the slow corner and hold at the fast one,
# so hold buffers are kept from eating the setup margin: unbounded, they left setup at -2.7 ps there (S-F10).
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental
report_checks -path_delay max -group_path_count 12 -format end
report_checks -path_delay min -group_path_count 12 -format end

# ROUTING
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The untouched nets keep sign-off's parasitics and the touched ones are estimated, so the figures below foretell
# sign-off's next reading rather than repeat it.
puts [format "eco: after, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
