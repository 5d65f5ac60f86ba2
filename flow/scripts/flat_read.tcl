proc flat_stop {reason} {
  puts "FAIL $reason"
  exit 1
}

# INPUTS
set missing {}
foreach name {FLAT_LIBS FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF FLAT_SDC FLAT_MODE FLAT_CORNER \
    FLAT_UNANNOTATED_LIMIT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    lappend missing "$name is not set"
  }
}
foreach reason $missing {
  puts "FAIL input: $reason"
}
if {[llength $missing]} {
  exit 1
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
foreach file [concat $::env(FLAT_LIBS) [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST) $::env(FLAT_TOP_SPEF) \
    $::env(FLAT_TILE_SPEF) $::env(FLAT_SDC)]] {
  if {![file isfile $file] || ![file readable $file]} {
    lappend missing $file
  }
}
foreach file $missing {
  puts "FAIL input: no file $file"
}
if {[llength $missing]} {
  exit 1
}
puts "session: mode $mode, corner $corner, [llength $::env(FLAT_LIBS)] Liberty files"

# LIBRARIES AND NETLISTS
foreach lib $::env(FLAT_LIBS) {
  if {[catch {read_liberty $lib} message]} {
    flat_stop "libraries: $message"
  }
}
foreach netlist [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST)] {
  if {[catch {read_verilog $netlist} message]} {
    flat_stop "link: $message"
  }
}
if {[catch {link_design sicklebill} message]} {
  flat_stop "link: $message"
}

# LINK
# A cell or module that is missing links as an empty box, with a warning only.
set tiles [get_cells -filter "ref_name == sb_tile"]
if {![llength $tiles]} {
  flat_stop "link: no instance of sb_tile in the top netlist"
}
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} {
    flat_stop "link: [get_full_name $tile] has no sb_tile module"
  }
}
set boxes 0
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0"] {
  if {[get_property $cell liberty_cell] eq ""} {
    incr boxes
  }
}
if {$boxes} {
  flat_stop "link: $boxes instances have neither a module nor a Liberty cell"
}
puts "link: [llength $tiles] tiles ([join [lsort [lmap tile $tiles {get_full_name $tile}]]]), no empty boxes"

# PARASITICS
if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} {
  flat_stop "parasitics: $message"
}
foreach tile $tiles {
  if {[catch {read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)} message]} {
    flat_stop "parasitics: [get_full_name $tile]: $message"
  }
}

# Drivers with nothing to drive have no wire to extract, so only those with a load count against the limit.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  flat_stop "parasitics: report_parasitic_annotation not understood"
}
set loaded {}
set dangling 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  if {$ends > 1} {
    lappend loaded $name
  } else {
    incr dangling
  }
}
if {[llength $loaded] + $dangling != $unannotated} {
  flat_stop "parasitics: listed [expr {[llength $loaded] + $dangling}] unannotated drivers of $unannotated"
}
set limit $::env(FLAT_UNANNOTATED_LIMIT)
puts "parasitics: [llength $loaded] loaded drivers unannotated, $partial partly annotated (limit $limit together),\
  $dangling drivers without a load"
foreach name [lrange $loaded 0 9] {
  puts "  unannotated: $name"
}
if {[llength $loaded] + $partial > $limit} {
  flat_stop "parasitics: [expr {[llength $loaded] + $partial}] drivers without full parasitics, limit $limit"
}

# CONSTRAINTS
# The helper behind at_mean_arrival measures the registers' clock arrival only once the tree is marked as built.
set ::clock_tree_built 1
if {[catch {source $::env(FLAT_SDC)} message]} {
  flat_stop "constraints: $message"
}
set_propagated_clock [all_clocks]

# The mode's constraints leave the SRAMs' 10% derate to the tile's views, and the tile's own constraints name
# it for their typical-only Liberty. Flat, the SRAMs are timed by that Liberty, so the derate is set here.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_32x46}]
if {[llength $srams] != 3} {
  flat_stop "constraints: found [llength $srams] of the three SRAM Liberty cells"
}
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams
