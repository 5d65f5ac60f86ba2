read_db $::env(SIZE_DB)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# CELLS BY CLASS AND FLAVOUR
# Taps, fill, decap and tie cells are physical, and every other standard cell is logic.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}
foreach group {all logic} {
  foreach flavour {R L SL unknown} {
    set count($group,$flavour) 0
  }
}
set area(placed) 0.0
set area(spacer) 0.0
set area(macro) 0.0
set macros [dict create]
set classes [dict create]
set unclassed {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  set size [expr {[$master getWidth] / $units * [$master getHeight] / $units}]

  if {[$master isBlock]} {
    dict incr macros $name
    set area(macro) [expr {$area(macro) + $size}]
    continue
  }
  if {![string match CORE* $type] && ![string match ENDCAP* $type]} {
    lappend unclassed "[$inst getName] ($name, $type)"
    continue
  }

  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    set flavour unknown
  }
  incr count(all,$flavour)
  dict incr classes $type
  if {$type ni $physical_types && ![string match ENDCAP* $type]} {
    incr count(logic,$flavour)
  }

  # Fill and decap take only the room that placement left, so they stay out of the used area.
  if {$type eq "CORE_SPACER"} {
    set area(spacer) [expr {$area(spacer) + $size}]
  } else {
    set area(placed) [expr {$area(placed) + $size}]
  }
}

# FIGURES
set core [$block getCoreArea]
set out [open $::env(SIZE_FIGURES) w]
puts $out "database $::env(SIZE_DB)"
puts $out "block [$block getName]"
puts $out [format "core_um %.4f %.4f" [expr {[$core dx] / $units}] [expr {[$core dy] / $units}]]
foreach group {all logic} {
  puts $out "cells_$group $count($group,R) $count($group,L) $count($group,SL) $count($group,unknown)"
}
puts $out [format "area_um2 %.4f %.4f %.4f" $area(placed) $area(macro) $area(spacer)]
dict for {type number} $classes {
  puts $out "class $type $number"
}
dict for {name number} $macros {
  puts $out "macro $name $number"
}
puts $out "unclassed [llength $unclassed] [lrange $unclassed 0 4]"
puts $out "end"
close $out
