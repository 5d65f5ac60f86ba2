# Register clock pins under a net, through buffers, inverters and clock gates.
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# Clock gates under a net, through buffers and inverters.
proc clock_gates {net} {
  set gates {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend gates $inst
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $gates
}

# Shortest and longest clock tree paths of the tile, from its slow view among LIB_FILES.
proc tile_tree_paths {} {
  set tile_view ""
  foreach file $::env(LIB_FILES) {
    if {[string match *sb_tile*slow*.lib [file tail $file]]} {
      set tile_view $file
    }
  }
  if {$tile_view eq ""} {
    utl::error FLW 985 "clock balance: no slow view of sb_tile among LIB_FILES"
  }
  set view [open $tile_view]
  set text [read $view]
  close $view
  set tree_paths {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $kind]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 986 "clock balance: no ${kind}_clock_tree_path in $tile_view"
    }
    lappend tree_paths $value
  }
  return $tree_paths
}

# The clock input of a root, gate or tile.
proc clock_input {inst} {
  foreach name {A CLK clk} {
    set input [$inst findITerm $name]
    if {$input ne "NULL"} {
      return $input
    }
  }
  error "no clock input on [$inst getName]"
}

# A buffer goes in between the root, gate or tile and the net that feeds it. A tile's pads stand in the spine
# beside its clock pin.
proc pad {driver master} {
  global trunk_cells
  set block [ord::get_db_block]
  set inst [$block findInst $driver]
  set input [clock_input $inst]
  set feed [$input getNet]
  set index 0
  while {[$block findInst ${driver}_pad$index] ne "NULL"} {
    incr index
  }
  set name ${driver}_pad$index
  set net [odb::dbNet_create $block ${name}_net]
  set cell [odb::dbInst_create $block $master $name]
  # The trunk's cells and nets are held from the tools, and from this edit too unless released for it.
  set held [list [$feed isDoNotTouch] [$inst isDoNotTouch]]
  $feed setDoNotTouch 0
  $inst setDoNotTouch 0
  [$cell findITerm A] connect $feed
  [$cell findITerm Y] connect $net
  $input disconnect
  $input connect $net
  $feed setDoNotTouch [lindex $held 0]
  $inst setDoNotTouch [lindex $held 1]
  if {[[$inst getMaster] isBlock]} {
    lassign [$input getAvgXY] found x y
    lassign [ord::get_die_area] die_left die_bottom die_right die_top
    set centre [expr {($die_left + $die_right) / 2 * [$block getDbUnitsPerMicron]}]
    set step [expr {5 * [$block getDbUnitsPerMicron]}]
    $cell setLocation [expr {$x < $centre ? $x + $step : $x - $step}] $y
  } else {
    $cell setLocation {*}[$inst getLocation]
  }
  $cell setPlacementStatus PLACED
  lappend trunk_cells $name
  return $name
}

# Takes a buffer out, joining its input net to what it drove. A buffer that drives a port stays.
proc take_out_buffer {name} {
  set block [ord::get_db_block]
  set cell [$block findInst $name]
  set feed [[$cell findITerm A] getNet]
  set net [[$cell findITerm Y] getNet]
  if {[llength [$net getBTerms]]} {
    return 0
  }
  set held [$feed isDoNotTouch]
  $feed setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $cell} continue
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $feed
    $inst setDoNotTouch $kept
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  $feed setDoNotTouch $held
  return 1
}

# Takes a pad out again.
proc unpad {name} {
  global trunk_cells
  take_out_buffer $name
  set trunk_cells [lsearch -all -inline -not -exact $trunk_cells $name]
}
