set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Origins lie on the site and vertical track grid across, and on the row and M4 track grid up.
set x_grid 0.432
set y_grid 2.16

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

proc macros_of {master_name expected} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $expected} {
    error "expected $expected instances of $master_name, found [llength $names]"
  }
  return [lsort -dictionary $names]
}

proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

set ::halo [lindex $::env(MACRO_PLACE_HALO) 0]

proc put {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set_macro_halo -macro_name $name -halo [list $::halo $::halo]
}

# PAGE POOL
# Every macro's pins are on M4 along its west edge, and no horizontal layer below M5 crosses a macro. The pool banks
# therefore stand in mirrored pairs: the first bank of a row faces the logic column, the second and third face one
# pin channel between them, and the last faces the far edge. Banks k and k + 4 share a read select, so they stand in
# one column and face the same channel, where the select and both write buffers sit. The bottom row is flipped
# about its horizontal axis, which brings the read outputs of both rows (the lower 37 um of a bank) next to the
# strip between the rows, so the select sits at the strip and its output enters it directly.
# The shared channel carries the read and write wires of two pairs, some 800 along it beside the strip, where 16 um
# gives the router about 580 tracks and 22 um about 790. In the global route trial, 22 um overflowed by 60 where the
# read outputs of its upper banks cross the strip's top edge, and the edge channel at 12 um by 34 in the same place,
# where 14 um was clean. Both need about a tenth more than their share of 36 um, so the logic column gives up
# 0.86 um, and the channels take 23.9 and 13.5 um.
set pin_channel 23.5
set edge_channel 13.5
set port_width 7.0 ;# first channel, cut from the logic column
lassign [size_of fakeram_256x128] bank_width bank_height
set pair_step [snap_up $bank_width $x_grid]
set x3 [snap_down [expr {$core_right - $edge_channel - $bank_width}] $x_grid]
set x2 [expr {$x3 - $pair_step}]
set x1 [snap_down [expr {$x2 - $pin_channel - $bank_width}] $x_grid]
set x0 [expr {$x1 - $pair_step}]
set columns [list $x0 $x1 $x2 $x3]
# The top row stands clear of the core's top edge, because the write bus to the upper buffers of the pin channels
# runs along it from the pipes and intake, which sit in the upper half of the logic column.
set top_strip 2.16
# A bank's pins lie on the M4 tracks only as drawn: flipped about its horizontal axis with its bottom edge on the core's,
# every pin falls half a track off, and the router finds no access to any of them. Four rows (1.08 um) higher, the
# flipped pins are on the tracks and the bank still on the row grid.
set bottom_row [list [expr {$core_bottom + 1.08}] {MX R180 MX R180}]
set top_row [list [snap_down [expr {$core_top - $top_strip - $bank_height}] $y_grid] {R0 MY R0 MY}]

set slot 0
foreach bank [macros_of fakeram_256x128 8] {
  lassign [expr {$slot < 4 ? $bottom_row : $top_row}] y orientations
  put $bank [lindex $columns [expr {$slot % 4}]] $y [lindex $orientations [expr {$slot % 4}]]
  incr slot
}

# TAIL TABLES
# Every wire between the logic column and the pool passes the mouth of the strip, and the pipes gather in front of
# it, so the tables stay clear of both. They stand one above the other in the logic column at the strip's height,
# facing east, with room before their pins for the pipes. The pair stands at the top of that height: centred on the
# strip, the wires from the pins below mid-height piled up under the lower table and in the gap between the two.
set mouth_gap 36.0
set tail_gap 4.32
lassign [size_of fakeregfile_32x46] tail_width tail_height
set strip_bottom [expr {[lindex $bottom_row 0] + $bank_height}]
set strip_top [lindex $top_row 0]
set tail_x [snap_down [expr {$x0 - $mouth_gap - $tail_width}] $x_grid]
lassign [macros_of fakeregfile_32x46 2] tail0 tail1
set tail1_y [snap_down [expr {$strip_top - $::halo - $tail_height}] $y_grid]
put $tail1 $tail_x $tail1_y MY
put $tail0 $tail_x [snap_down [expr {$tail1_y - $tail_gap - $tail_height}] $y_grid] MY

# FREE LIST
# Top of the logic column against the first bank's pin channel, its pins towards the refill pins. Standing in the
# middle of the column, it split the intake in two, and the broadcast wires to its far half piled up under it.
lassign [size_of fakeram7_256x32] free_width free_height
set free_x [snap_down [expr {$x0 - 2 * $::halo - $port_width - $free_width}] $x_grid]
set free_y [snap_down [expr {$core_top - $free_height}] $y_grid]
put [macros_of fakeram7_256x32 1] $free_x $free_y R0

# STRIP DENSITY
# Over the bank columns the strip carries every wire between the logic column and the far channels. Cells drawn
# into it from the drain table packed to half density and left the router's gcells there 10% short, so the placer
# may fill these parts to 30% at most. The caps are lifted after global placement with the regions below.
set strip_density 30
foreach {left right} [list $x0 [expr {$x1 + $bank_width}] $x2 [expr {$x3 + $bank_width}]] {
  create_blockage -region [list $left $strip_bottom $right $strip_top] -max_density $strip_density
}

# PLACEMENT REGIONS
# The regions are cut from the columns, rows and channels set above.
source [file join [file dirname [info script]] tile_regions.tcl]
