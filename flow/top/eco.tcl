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
source [file join [file dirname [info script]] clock_procs.tcl]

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

# SURPLUS HOLD BUFFERS
# The routed repair works on the flow's extraction, on which the base strip's clock came early, and gave the
# egress outputs hold buffers that sign-off's extraction does not need: after the clock ECO, eg_tdata[20] met hold
# at the fast corner by 55.6 ps behind three of them and setup by 0.4 ps, and setup repair keeps hold buffers. On
# a path short of the setup margin, a hold buffer comes out where the endpoint's hold slack less the buffer's own
# delay at the fast corner keeps twice the hold margin. One buffer goes per path and round, and the hold repair
# below still follows.
set trimmed 0
for {set round 0} {$round < 3} {incr round} {
  set removed 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::env(ECO_SETUP_MARGIN)] {
    set endpoint [$path_end pin]
    foreach pin [[$path_end path] pins] {
      set cell [$pin instance]
      if {[get_property $pin direction] ne "output" || ![string match hold* [get_full_name $cell]]
          || ![regexp {^(HB|BUF)} [get_property $cell ref_name]]} continue
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set delay [tcl::mathfunc::max \
        [expr {[get_property $pin arrival_min_rise] - [get_property $input arrival_min_rise]}] \
        [expr {[get_property $pin arrival_min_fall] - [get_property $input arrival_min_fall]}]]
      if {[get_property $endpoint slack_min] - $delay < 2 * $::env(ECO_HOLD_MARGIN)} continue
      if {![take_out_buffer [get_full_name $cell]]} continue
      incr removed
      break
    }
  }
  incr trimmed $removed
  if {!$removed} break
}
puts [format "eco: %d hold buffers taken out, setup %.1f ps, hold %.1f ps" $trimmed [sta::worst_slack -max] \
  [sta::worst_slack -min]]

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
