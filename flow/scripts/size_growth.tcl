read_db $::env(SIZE_DB)

set block [ord::get_db_block]

# SYNTHESISED CELLS
# One line per cell of the synthesised netlist: instance, master.
set synth [dict create]
set file [open $::env(SIZE_SYNTH_CELLS)]
foreach line [split [read $file] "\n"] {
  if {$line eq ""} continue
  if {[llength $line] != 2} {
    error "unparsed line '$line' in $::env(SIZE_SYNTH_CELLS)"
  }
  dict set synth [lindex $line 0] [lindex $line 1]
}
close $file
if {[dict size $synth] == 0} {
  error "no cells in $::env(SIZE_SYNTH_CELLS)"
}

# A hold buffer is a scan hold buffer when the chain of hold buffers that it starts ends on a scan input.
proc feeds_scan_input {inst depth} {
  if {$depth > 16} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set load [$sink getInst]
      if {[[$sink getMTerm] getName] eq "SI"} {
        return 1
      }
      if {[string match hold* [$load getName]] && [feeds_scan_input $load [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# The unit that an added cell serves: the first named cell of the synthesised netlist, macro or port that its
# output reaches, searched breadth first through added and unnamed cells, by the first part of its name.
proc served_unit {start} {
  set queue [list $start]
  set seen [dict create [$start getName] 1]
  while {[llength $queue] && [dict size $seen] < 400} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} {
        return port
      }
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set load [$sink getInst]
        set name [string map {\\ {}} [$load getName]]
        if {[[$load getMaster] isBlock] || ([dict exists $::synth $name] && ![string match _* $name])} {
          return [lindex [split $name .] 0]
        }
        if {![dict exists $seen [$load getName]]} {
          dict set seen [$load getName] 1
          lappend queue $load
        }
      }
    }
  }
  return unknown
}

# CLASSES OF THE CELLS THAT LAYOUT ADDED
# By the names that each step gives its cells.
set rules {
  clock {clkbuf* clkload* clk_* *_pad[0-9]* clock_*}
  port {input[0-9]* output[0-9]* scan_in_buffer* scan_out_buffer*}
  trunk {wire[0-9]* max_length* split[0-9]*}
  repair {rebuffer* load_slew* max_cap* fanout* gate_clone* remap* repair*}
  scan {scan_lockup*}
}
set physical_types {CORE_WELLTAP CORE_SPACER CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}
foreach class {kept resized scan_swap synth_tie hold scan_hold clock port trunk repair scan tie physical other} {
  set count($class) 0
}
set others [dict create]
set present [dict create]
set served [dict create]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  # The database escapes the brackets of hierarchical names; the netlist's escaped identifiers do not.
  set name [string map {\\ {}} [$inst getName]]
  set cell [$master getName]
  set type [$master getType]
  dict set present $name 1

  if {[dict exists $synth $name] && $type in {CORE_TIEHIGH CORE_TIELOW}} {
    incr count(synth_tie)
    continue
  }
  if {[dict exists $synth $name]} {
    set was [dict get $synth $name]
    if {$was eq $cell} {
      incr count(kept)
    } elseif {[string match SDF* $cell] && [string match DFF* $was]} {
      incr count(scan_swap)
    } else {
      incr count(resized)
    }
    continue
  }
  if {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    incr count(tie)
    continue
  }
  if {$type in $physical_types || [string match ENDCAP* $type]} {
    incr count(physical)
    continue
  }
  if {[string match hold* $name]} {
    if {[feeds_scan_input $inst 0]} {
      incr count(scan_hold)
    } else {
      incr count(hold)
      dict incr served "hold [regsub {[0-9]+$} [served_unit $inst] {}]"
    }
    continue
  }
  set found ""
  foreach {class patterns} $rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found $class
        break
      }
    }
    if {$found ne ""} break
  }
  if {$found eq ""} {
    incr count(other)
    regsub {[0-9_\[\]]+$} $name {} prefix
    dict incr others $prefix
  } else {
    incr count($found)
    if {$found in {repair trunk}} {
      dict incr served "$found [regsub {[0-9]+$} [served_unit $inst] {}]"
    }
  }
}

set removed 0
dict for {name master} $synth {
  if {![dict exists $present $name]} {
    incr removed
  }
}

# FIGURES
set out [open $::env(SIZE_FIGURES) w]
puts $out "database $::env(SIZE_DB)"
puts $out "synthesised [dict size $synth]"
puts $out "removed $removed"
foreach class {kept resized scan_swap synth_tie hold scan_hold clock port trunk repair scan tie physical other} {
  puts $out "$class $count($class)"
}
set listed 0
foreach {prefix number} [lsort -stride 2 -index 1 -integer -decreasing [dict get $others]] {
  if {[incr listed] > 8} break
  puts $out "other_prefix $prefix $number"
}
foreach {key number} [lsort -stride 2 -index 1 -integer -decreasing [dict get $served]] {
  puts $out "served [lindex $key 0] [lindex $key 1] $number"
}
puts $out "end"
close $out
