foreach lib $::env(TILE_LIBS) {
  read_liberty $lib
}
read_db $::env(TILE_PLACE_DB)

# PARASITICS
# A routed tile brings its extracted wires and its clock tree; a placed one is estimated with ideal clocks.
set routed [info exists ::env(TILE_SPEF)]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  read_spef $::env(TILE_SPEF)
  set ::clock_tree_built 1
}

# CONSTRAINTS
# A driving cell on the clock port would be counted into every arc of the timing model, so the constraints are
# read with set_driving_cell turned into a no-op. The layout's constraints leave scan_en and test_mode free, so the
# model holds the arcs of both modes.
rename set_driving_cell ignored_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(TILE_SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# REGISTER LATENCY
# The model holds the clock tree's shortest and longest paths but not where the registers lie between them. The
# top times its output ports against the registers' mean clock arrival, so the mean early and late latency from
# the clock pin goes beside the model, one file a corner. A placed tile's clock is ideal and gives zero.
set corner $::env(TILE_CORNER)
set early 0.0
set late 0.0
set registers 0
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] is_macro]} continue
  set early [expr {$early + [get_property $pin arrival_min_rise]}]
  set late [expr {$late + [get_property $pin arrival_max_rise]}]
  incr registers
}
if {!$registers} {
  puts "views: no register on clk"
  exit 1
}
set file [open $::env(TILE_VIEWS)/sb_tile_${corner}_clock.txt w]
puts $file [format "registers %d\nearly %.3f\nlate %.3f" $registers [expr {$early / $registers}] [expr {$late / $registers}]]
close $file
puts [format "views: %s, %d registers, mean clock latency %.1f ps early and %.1f ps late" $corner $registers \
  [expr {$early / $registers}] [expr {$late / $registers}]]

# TIMING MODEL
write_timing_model -library_name sb_tile_$corner -cell_name sb_tile $::env(TILE_VIEWS)/sb_tile_$corner.lib

# ABSTRACT
# Every layer up to the grid's M6 is blocked over the whole tile, so the top routes over it on M7 alone.
if {[info exists ::env(TILE_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(TILE_LEF)
}
