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
  # Paths are listed by name before any buffer goes, since taking one out destroys pins that later paths of the
  # list still hold (S-O5 stopped there).
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::env(ECO_SETUP_MARGIN)] {
    set buffers {}
    foreach pin [[$path_end path] pins] {
      set cell [$pin instance]
      if {[get_property $pin direction] ne "output" || ![string match hold* [get_full_name $cell]]
          || ![regexp {^(HB|BUF)} [get_property $cell ref_name]]} continue
      lappend buffers [get_full_name $cell]
    }
    if {[llength $buffers]} {
      lappend candidates [list [get_full_name [$path_end pin]] $buffers]
    }
  }
  set removed 0
  foreach candidate $candidates {
    lassign $candidate endpoint buffers
    set endpoint [get_pins -quiet $endpoint]
    if {![llength $endpoint]} {
      set endpoint [get_ports [lindex $candidate 0]]
    }
    foreach name $buffers {
      if {[[ord::get_db_block] findInst $name] eq "NULL"} continue
      set cell [get_cells $name]
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set delay [tcl::mathfunc::max \
        [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}] \
        [expr {[get_property $output arrival_min_fall] - [get_property $input arrival_min_fall]}]]
      if {[get_property $endpoint slack_min] - $delay < 2 * $::env(ECO_HOLD_MARGIN)} continue
      if {![take_out_buffer $name]} continue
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
# One round left eight stream inputs 7 ps short of hold at the fast corner, with 70 ps of setup to spare
# (S-F15), so the repair runs again while a round gains.
set hold_before [sta::worst_slack -min]
for {set round 0} {$round < 4} {incr round} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
  set hold_after [sta::worst_slack -min]
  puts [format "eco: hold round %d, %.1f ps" [expr {$round + 1}] $hold_after]
  if {$hold_after >= $::env(ECO_HOLD_MARGIN) || $hold_after <= $hold_before} break
  set hold_before $hold_after
}

# LAST HOLD ENDS
# The repair leaves the last few endpoints short in every round (RSZ-0064): the eight stream inputs of S-F15
# stayed 7 ps short through a second round that inserted 241 buffers elsewhere. Each register pin still short
# of the hold margin gets a small buffer in front of it alone, where its setup slack keeps 15 ps over the setup
# margin, and another in the next pass if it is still short. The stream inputs' window is some 30 ps wide there,
# and a regular buffer, at 12 ps of hold and 30 ps of setup, left one with none. The ends are listed by name
# first, since each insertion changes the timing graph.
set delay_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_SL] 0]
set mended 0
for {set pass 0} {$pass < 3} {incr pass} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $::env(ECO_HOLD_MARGIN)] {
    if {[[$path_end pin] is_top_level_port]} continue
    lappend ends [get_full_name [$path_end pin]]
  }
  set inserted 0
  foreach name $ends {
    set pin [get_pins $name]
    if {[get_property $pin slack_min] >= $::env(ECO_HOLD_MARGIN)
        || [get_property $pin slack_max] < $::env(ECO_SETUP_MARGIN) + 15} continue
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name hold_end -net_name hold_end
    incr inserted
  }
  incr mended $inserted
  if {!$inserted} break
}
puts [format "eco: %d delay cells at the last hold ends, hold %.1f ps" $mended [sta::worst_slack -min]]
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
