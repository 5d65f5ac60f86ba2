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

# OUTSIDE REGISTER
# The DMA engine's register shares only the clk port with the block. In the top alone the output budgets count
# from a spine register near the mean arrival, which shares most of its clock path with the output registers of
# the base strip, so the top's timing credits them that shared path (72 ps at the slow corner on scan_out[12] in
# S-F14). Flat across both levels the reference is a tile register, which shares only the port and the trunk's
# root, and 21 outputs missed there by up to 61 ps. Layout therefore also times the outputs against a tile's
# clock pin, with the tile's own mean register latency from its views added: early at the slow corner for setup
# and late at the fast corner for hold. Each figure also stands at the other corner, where it asks less than the
# real latency, so the budget against the spine register still binds there. The inputs keep the spine register
# alone: the figures of one corner would ask some 60 ps too much of their hold at the other, and neither analysis
# credits an input a shared path. Sessions that time one corner, and those before the tree, leave it out.
set corners [lmap scene [sta::scenes] { $scene name }]
if {[info exists ::clock_tree_built] && $::clock_tree_built && "slow" in $corners && "fast" in $corners} {
  set inner [dict create]
  foreach corner {slow fast} {
    set file [open $::env(TILE_VIEWS)/sb_tile_${corner}_clock.txt]
    dict set inner $corner [dict create {*}[read $file]]
    close $file
  }

  # The tile pin nearest the tiles' mean arrival at the slow corner.
  set arrivals [dict create]
  foreach tile [get_cells -filter "ref_name == sb_tile"] {
    set pin [get_full_name $tile]/clk
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "outside register: no rising clk arrival at $pin"
    }
    dict set arrivals $pin $late
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set outside_pin [lindex [lsort -real -stride 2 -index 1 [dict map {pin late} $arrivals { expr {abs($late - $mean)} }]] 0]

  set setup_latency [dict get $inner slow early]
  set hold_latency [dict get $inner fast late]
  puts [format "outside register: %s, %.1f ps later for setup and %.1f ps for hold" $outside_pin $setup_latency $hold_latency]
  set outside_outputs [concat $core_outputs [get_ports {scan_out[*]}]]
  set_output_delay -clock clk -reference_pin [get_pins $outside_pin] -max [expr {400 - $setup_latency}] -add_delay $outside_outputs
  set_output_delay -clock clk -reference_pin [get_pins $outside_pin] -min [expr {0 - $hold_latency}] -add_delay $outside_outputs
}
