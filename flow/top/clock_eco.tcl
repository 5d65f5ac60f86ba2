# The clock balance after the tree works on placement estimates, and the router makes the feeds equal only in
# length. On sign-off's extraction of the routed S-F11 the taps still stood 40 ps apart at the slow corner (rows 1
# and 2 early, the base strip and row 3 late), since it gives M7 about a sixth more capacitance than the flow's
# and M6 less, and the feeds took their detours on different layers. The tile pins then spread over 42 ps and the
# skew across both levels reached 116 ps. This step pads every tile pin, register root and clock gate once
# more, timed on sign-off's extraction of the routed top, up to the latest tile. Only delay is added, so the
# latest sink stays where it was.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CLOCK_ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] clock_procs.tcl]

global trunk_cells
set trunk_cells {}
set block [ord::get_db_block]
set db [ord::get_db]

# SIGN-OFF PARASITICS
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CLOCK_ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_ECO_SDC)
set_propagated_clock [all_clocks]

# TARGETS
# A tile pin counts with the mean of the tile's shortest and longest clock tree paths, as in the balance after
# the tree. Arrivals are the late ones at the slow corner, which is the later of the two.
set tree_paths [tile_tree_paths]
set tile_latency [expr {([lindex $tree_paths 0] + [lindex $tree_paths 1]) / 2.0}]
set targets [dict create]
for {set number 0} {$number < 8} {incr number} {
  dict set targets u_tile$number [list u_tile$number/clk]
}
foreach part {base row0 row1 row2 row3} {
  set net [$block findNet clk_$part]
  if {$net ne "NULL"} {
    dict set targets clk_${part}_root [clock_sinks $net]
  }
  set gates [$block findNet clk_${part}_gates]
  if {$gates eq "NULL"} continue
  foreach gate [clock_gates $gates] {
    dict set targets [$gate getName] [clock_sinks [[$gate findITerm GCLK] getNet]]
  }
}

proc target_latency {pins} {
  global tile_latency
  set times [lmap pin $pins {
    expr {[get_property [get_pins $pin] arrival_max_rise] + ([string match u_tile*/clk $pin] ? $tile_latency : 0.0)}
  }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

set latency [dict map {driver pins} $targets { target_latency $pins }]
puts [format "clock eco: %d targets from %.1f to %.1f ps" [dict size $targets] \
  [tcl::mathfunc::min {*}[dict values $latency]] [tcl::mathfunc::max {*}[dict values $latency]]]

# AIM
# The latest sinks of the block are SRAM clock pins in the tiles, so the aim is the latest tile and no tile is
# padded past it. Spine trees later than the aim stay as they are.
set aim [tcl::mathfunc::max {*}[lmap number {0 1 2 3 4 5 6 7} { dict get $latency u_tile$number }]]
puts [format "clock eco: aim %.1f ps, the latest tile" $aim]

# PADS
# A pad's input net loses its extracted wires once the pad is in, so a pad is judged by its own delay: the arrival
# at the driver's input less the arrival at the first pad's input, both behind the same unannotated net. A pad
# takes 20 to 50 ps at the slow corner behind a slow edge, so each step tries every pad cell and keeps the one
# that ends nearest the aim, as long as it brings the target nearer. A tile is never padded past the aim, since
# its SRAM clock pins are the block's latest sinks: with plain buffers alone, four tiles ended 11 ps past it.
set pad_masters [lmap name {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL \
    BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} {
  $db findMaster $name
}]
remove_fillers
global_route -start_incremental
set added 0
dict for {driver before} $latency {
  if {$before >= $aim} continue
  set input [clock_input [$block findInst $driver]]
  set input_pin "$driver/[[$input getMTerm] getName]"
  set tile [[[$block findInst $driver] getMaster] isBlock]
  set first ""
  set now $before
  while {$now < $aim} {
    set best ""
    foreach master $pad_masters {
      set name [pad $driver $master]
      set start [expr {$first eq "" ? $name : $first}]
      set next [expr {$before + [get_property [get_pins $input_pin] arrival_max_rise] \
        - [get_property [get_pins $start/A] arrival_max_rise]}]
      unpad $name
      if {$tile && $next > $aim} continue
      if {$best eq "" || abs($aim - $next) < abs($aim - [lindex $best 1])} {
        set best [list $master $next]
      }
    }
    if {$best eq ""} break
    lassign $best master next
    if {abs($aim - $next) >= abs($aim - $now)} break
    set name [pad $driver $master]
    if {$first eq ""} {
      set first $name
    }
    set now $next
    incr added
  }
  dict set latency $driver $now
  puts [format "clock eco: %-34s %6.1f -> %6.1f ps" $driver $before $now]
}
puts [format "clock eco: %d pads, targets from %.1f to %.1f ps" $added [tcl::mathfunc::min {*}[dict values $latency]] \
  [tcl::mathfunc::max {*}[dict values $latency]]]
set_dont_touch [get_cells $trunk_cells]
detailed_placement
check_placement -verbose
global_route -end_incremental

# ROUTING
detailed_route -output_drc $::env(REPORTS_DIR)/5_clock_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/$::env(CLOCK_ECO_OUTPUT)
