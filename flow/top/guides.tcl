set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [ord::get_core_area] core_left core_bottom core_right core_top
set centre [expr {($core_left + $core_right) / 2}]

# SPINE AND BASE STRIP
# Both follow from the placed tiles: the spine lies between the two columns, the base strip below row 0.
set spine_left $core_left
set spine_right $core_right
set base_top $core_top
foreach tile [get_cells -filter "ref_name == sb_tile"] {
  set name [get_full_name $tile]
  set box [[odb::dbBlock_findInst $block $name] getBBox]
  lassign [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($edge) / $dbu} }] \
    left bottom right top
  if {$right < $centre} { set spine_left [expr {max($spine_left, $right)}] }
  if {$left > $centre} { set spine_right [expr {min($spine_right, $left)}] }
  set base_top [expr {min($base_top, $bottom)}]
  regexp {u_tile(\d+)$} $name -> number
  set row_middle([expr {$number / 2}]) [expr {($bottom + $top) / 2}]
}
set spine_left [expr {$spine_left + $::env(MACRO_ROWS_HALO_X)}]
set spine_right [expr {$spine_right - $::env(MACRO_ROWS_HALO_X)}]
set base_top [expr {$base_top - $::env(MACRO_ROWS_HALO_Y)}]

# AREAS AND UNITS
# Cells are matched by the path of their spine unit, compared without the escapes that the database keeps in
# names. Each row's stations sit in the spine at the row's mid-height, facing the tile pins. The base strip
# holds the register block at its left end beside the AHB pins, and ingest, the hash stage (station 0), egress,
# the event counters and the refill steering in its middle above the stream pins (see FOOT AND STREAMS). Station 0's delivery
# register stands at row 0 with the return station, since the tile's broadcast pins lie 121 to 199 um up its
# edge. The refill steering is its port register, the free-slot counters and their compare, and the chain's
# row-0 stage. The chain's stages of the upper rows, reset distribution and tile status keep a stage in every
# row and are left to the placer.
set station_height 90
set areas {}
foreach row [lsort [array names row_middle]] {
  set patterns [expr {$row == 0 ? {{^u_bcast0\.g_delivery_register\.} {^u_return0\.}} : [list "^u_bcast$row\\." "^u_return$row\\."]}]
  dict set areas row$row [list $spine_left [expr {$row_middle($row) - $station_height / 2}] \
    $spine_right [expr {$row_middle($row) + $station_height / 2}]] $patterns
}
set register_end [expr {$core_left + 70}]
dict set areas registers [list $core_left $core_bottom $register_end $base_top] {{^u_regs\.}}
set refill_steering {
  {^u_refill\.(free_q|open_slots_q|pop_total_q|ready_q|word_valid_q|word_q)\M}
  {^u_refill\.pop_stage_q\[([0-9]|1[0-5])\]}
  {^u_refill\.row_data_q\[([0-9]|[12][0-9]|3[01])\]}
  {^u_refill\.(tile_valid_q\[[01]\]|pass_valid_q\[0\]|row_tile_q\[[0-2]\])}
}
# FOOT AND STREAMS
# The hash stage and egress, which feed and are fed by the trunks, stand under the spine's foot, and ingest, the
# counters and the refill steering beside it to the left. With all of them in one area over 120 um either side
# of the centre, the hash and egress registers settled under the tiles' lower corners, and the trunks turned into
# the base strip around those corners, where global routing overflowed.
# The areas stand 4 um apart, where the ingest skid's wires pass to the hash stage: abutting, both lined the
# border with cells, and their pins took the tracks there.
dict set areas foot [list $spine_left $core_bottom $spine_right $base_top] [list {^u_bcast0\.} {^u_egress\.}]
dict set areas streams [list [expr {max($register_end, $centre - 120)}] $core_bottom [expr {$spine_left - 4}] $base_top] \
  [list {^u_ingest\.} {^u_counters\.} {*}$refill_steering]

# MEMBERS BY NAME
# The first area whose pattern matches takes the cell. A pattern that finds no cell is an error, so a renamed
# unit can't silently lose its place. The flow runs this script inside a procedure, so what the procedure
# below shares is global.
global area_of pending cone_memo
set area_of [dict create]
dict for {area guide} $areas {
  lassign $guide box patterns
  foreach pattern $patterns {
    set found 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [dict exists $area_of $inst]} continue
      if {![regexp $pattern [string map {\\ {}} [$inst getName]]]} continue
      dict set area_of $inst $area
      incr found
    }
    if {$found == 0} {
      utl::error FLW 911 "placement guide $area: no cell matches $pattern"
    }
  }
}

# MEMBERS BY CONNECTION
# Synthesis optimises over unit borders, and the logic that it moves between units has no unit path; so have
# the hash stage and the stations' requirement logic. Such logic, and the logic of units left to the placer,
# joins an area when every register that its fan-in and fan-out cones reach lies in that area. Without this
# the placer keeps it out of every area, and the AHB read data and the refill compare climbed 200 to 300 um up
# the spine. Nets of more than 64 pins (clocks, resets, wide selects) are not followed.
set pending {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [dict exists $area_of $inst]} continue
  dict set pending $inst [expr {[$master isSequential] ? "free" : ""}]
}

# Areas of the registers that a cell's cone reaches on one side (input or output), through pending logic.
proc cone_areas {inst side} {
  global area_of pending cone_memo
  if {[dict exists $cone_memo $side $inst]} {
    return [dict get $cone_memo $side $inst]
  }
  dict set cone_memo $side $inst {}
  set found {}
  foreach iterm [$inst getITerms] {
    if {$side eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pins [$net getITerms]
    if {[llength $pins] > 64} continue
    foreach other $pins {
      if {$side eq "in" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
      set neighbour [$other getInst]
      if {[dict exists $area_of $neighbour]} {
        lappend found [dict get $area_of $neighbour]
      } elseif {[dict exists $pending $neighbour]} {
        if {[dict get $pending $neighbour] eq "free"} {
          lappend found free
        } else {
          lappend found {*}[cone_areas $neighbour $side]
        }
      }
    }
  }
  set found [lsort -unique $found]
  dict set cone_memo $side $inst $found
  return $found
}

set cone_memo [dict create in {} out {}]
set joined [dict create]
dict for {inst kind} $pending {
  if {$kind eq "free"} continue
  set reached [lsort -unique [concat [cone_areas $inst in] [cone_areas $inst out]]]
  if {[llength $reached] != 1 || $reached eq "free"} continue
  dict set joined $inst $reached
}
dict for {inst area} $joined {
  dict set area_of $inst $area
}
foreach area [lsort -unique [dict values $joined]] {
  utl::info FLW 913 "placement guide $area: [llength [lsearch -all [dict values $joined] $area]] cells joined by connection"
}

# REGIONS
# Members must stay inside their region. Global placement also keeps other cells out, but buffers that repair
# adds later may enter, so trunk repeaters and clock buffers still pass through the spine.
dict for {area guide} $areas {
  set region [odb::dbRegion_create $block $area]
  $region setRegionType INCLUSIVE
  lassign [lmap value [lindex $guide 0] { expr {round($value * $dbu)} }] left bottom right top
  odb::dbBox_create $region $left $bottom $right $top
}
set counts [dict create]
dict for {inst area} $area_of {
  [$block findRegion $area] addInst $inst
  dict incr counts $area
}
dict for {area guide} $areas {
  utl::info FLW 912 [format "placement guide %s: %d cells in %.1f %.1f %.1f %.1f" $area \
    [dict get $counts $area] {*}[lindex $guide 0]]
}


