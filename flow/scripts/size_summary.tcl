set failures 0
set lines {}

proc say {text} {
  lappend ::lines $text
}

proc verdict {item ok text} {
  say "[expr {$ok ? "PASS" : "FAIL"}] $item: $text"
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  if {$::failures} {
    say "size-report: $::failures checks failed"
  } else {
    say "size-report: all checks passed"
  }
  set out [open $::env(SIZE_SUMMARY) w]
  puts $out [join $::lines "\n"]
  close $out
  puts [join $::lines "\n"]
  exit [expr {$::failures ? 1 : 0}]
}

# A figures file must hold every figure, as numbers, and name the expected block.
proc figures {name block} {
  set path [file join $::env(SIZE_REPORT) $name.txt]
  if {![file readable $path]} {
    error "$name: no figures in $path"
  }
  set file [open $path]
  set text [read $file]
  close $file

  set figures [dict create macro {} class {}]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s*(.*?)\s*$} $line -> key rest]} continue
    switch -- $key {
      database - block - core_um - cells_all - cells_logic - area_um2 {
        dict set figures $key $rest
      }
      macro - class {
        if {[llength $rest] != 2 || ![string is integer -strict [lindex $rest 1]]} {
          error "$name: unparsed line '$line' in $path"
        }
        dict set figures $key {*}$rest
      }
      unclassed {
        dict set figures unclassed [lindex [split $rest] 0]
        dict set figures unclassed_names [join [lrange [split $rest] 1 end]]
      }
      end {
        dict set figures end 1
      }
      default {
        error "$name: unparsed line '$line' in $path"
      }
    }
  }

  foreach {key length} {block 1 core_um 2 cells_all 4 cells_logic 4 area_um2 3 unclassed 1 end 1} {
    if {![dict exists $figures $key] || [llength [dict get $figures $key]] != $length} {
      error "$name: no $key figure in $path"
    }
    if {$key eq "block"} continue
    foreach value [dict get $figures $key] {
      if {![string is double -strict $value]} {
        error "$name: $key is not a number ('[dict get $figures $key]') in $path"
      }
    }
  }
  if {[dict get $figures block] ne $block} {
    error "$name: [dict get $figures database] holds block [dict get $figures block], not $block"
  }
  return $figures
}

# Counts of one database: every standard cell, logic cells by flavour, and macros by master.
proc counts {figures} {
  lassign [dict get $figures cells_all] all_r all_l all_sl all_unknown
  lassign [dict get $figures cells_logic] logic_r logic_l logic_sl logic_unknown
  return [dict create all [expr {$all_r + $all_l + $all_sl + $all_unknown}] all_sl $all_sl \
    logic [expr {$logic_r + $logic_l + $logic_sl + $logic_unknown}] logic_r $logic_r logic_l $logic_l \
    logic_sl $logic_sl unknown $all_unknown unclassed [dict get $figures unclassed] macros [dict get $figures macro]]
}

proc share {part whole} {
  expr {$whole ? 100.0 * $part / $whole : 0.0}
}

proc macro_text {macros} {
  set parts {}
  set total 0
  foreach name [lsort [dict keys $macros]] {
    lappend parts "$name [dict get $macros $name]"
    incr total [dict get $macros $name]
  }
  return "[join $parts {, }] ($total)"
}

# Growth figures of one routed database against its synthesised netlist.
set growth_classes {kept resized scan_swap synth_tie hold scan_hold clock port trunk repair scan tie physical other}

proc growth {name} {
  set path [file join $::env(SIZE_REPORT) $name.txt]
  if {![file readable $path]} {
    error "$name: no figures in $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  set figures [dict create served {}]
  foreach line [split $text "\n"] {
    if {$line eq ""} continue
    set key [lindex $line 0]
    if {$key eq "database"} continue
    if {$key eq "end"} {
      dict set figures end 1
    } elseif {$key eq "served" && [llength $line] == 4 && [string is integer -strict [lindex $line 3]]} {
      dict lappend figures served [lrange $line 1 3]
    } elseif {$key in [concat synthesised removed $::growth_classes] && [llength $line] == 2 \
        && [string is integer -strict [lindex $line 1]]} {
      dict set figures $key [lindex $line 1]
    } else {
      error "$name: unparsed line '$line' in $path"
    }
  }
  foreach key [concat synthesised removed $::growth_classes end] {
    if {![dict exists $figures $key]} {
      error "$name: no $key figure in $path"
    }
  }
  return $figures
}

proc same_macros {measured expected} {
  expr {[lsort -stride 2 $measured] eq [lsort -stride 2 $expected]}
}

set tile_master $env(SIZE_TILE_MASTER)
set slvt_limit $env(SIZE_SLVT_LIMIT)
set tile_macros [dict create {*}$env(SIZE_TILE_MACROS)]

if {[catch {
  set tile_placed [figures tile_placed $tile_master]
  set tile_routed [figures tile_routed $tile_master]
  set top_routed [figures top_routed $env(SIZE_TOP_BLOCK)]
} message]} {
  verdict figures 0 $message
  finish
}

# Anything that stops the summary short is a failure too.
if {[catch {
  set levels [dict create "$tile_master placed" [counts $tile_placed] "$tile_master routed" [counts $tile_routed] \
    "$env(SIZE_TOP_BLOCK) routed" [counts $top_routed]]

  # BLOCK TOTAL
  # Every tile instance of the top counts as one routed tile, and the top's own macros are the tiles themselves.
  set top [dict get $levels "$env(SIZE_TOP_BLOCK) routed"]
  set tile [dict get $levels "$tile_master routed"]
  set top_macros [dict get $top macros]
  set tiles [expr {[dict exists $top_macros $tile_master] ? [dict get $top_macros $tile_master] : 0}]
  set block [dict create]
  foreach key {all all_sl logic logic_r logic_l logic_sl unknown unclassed} {
    dict set block $key [expr {$tiles * [dict get $tile $key] + [dict get $top $key]}]
  }
  set block_macros [dict create]
  dict for {name number} [dict get $tile macros] {
    dict set block_macros $name [expr {$tiles * $number}]
  }
  dict for {name number} $top_macros {
    if {$name ne $tile_master} {
      dict incr block_macros $name $number
    }
  }
  dict set block macros $block_macros
  dict set levels "block ($tiles x $tile_master + top)" $block

  # CELLS AND THRESHOLD FLAVOURS
  say "CELLS AND THRESHOLD FLAVOURS"
  say "Logic cells are every standard cell but taps, fill, decap and tie cells, and the SLVT limit applies to them."
  say [format "%-28s %9s %9s %9s %9s %9s %9s %11s %9s %7s" level cells physical logic R L SL "SLVT logic" "SLVT all" \
    macros]
  dict for {level counts} $levels {
    set macro_count 0
    foreach number [dict values [dict get $counts macros]] {
      incr macro_count $number
    }
    say [format "%-28s %9d %9d %9d %9d %9d %9d %10.2f%% %8.2f%% %7d" $level [dict get $counts all] \
      [expr {[dict get $counts all] - [dict get $counts logic]}] [dict get $counts logic] [dict get $counts logic_r] \
      [dict get $counts logic_l] [dict get $counts logic_sl] [share [dict get $counts logic_sl] [dict get $counts logic]] \
      [share [dict get $counts all_sl] [dict get $counts all]] $macro_count]
  }
  say ""

  # PHYSICAL CELLS
  say "PHYSICAL AND LOGIC CELLS BY CLASS"
  foreach {name figures} [list "$tile_master placed" $tile_placed "$tile_master routed" $tile_routed \
    "$env(SIZE_TOP_BLOCK) routed" $top_routed] {
    set parts {}
    dict for {type number} [dict get $figures class] {
      lappend parts "$type $number"
    }
    say [format "%-28s %s" $name [join $parts {, }]]
  }
  say ""

  # TILE UTILISATION
  # Cells, taps and macros over the core. The core for the target keeps the present aspect, with its width rounded up
  # to a whole number of width steps.
  set target $env(SIZE_UTIL_TARGET)
  set tolerance $env(SIZE_UTIL_TOLERANCE)
  set step $env(SIZE_WIDTH_STEP)
  say "TILE UTILISATION"
  say [format "%-28s %10s %10s %10s %19s %12s %25s" database "cells um2" "macros um2" "core um2" "core um" utilisation \
    "core at $target% (um)"]
  foreach {stage figures} [list placed $tile_placed routed $tile_routed] {
    lassign [dict get $figures core_um] width height
    lassign [dict get $figures area_um2] cells macros
    set core [expr {$width * $height}]
    set used [expr {$cells + $macros}]
    set utilisation($stage) [expr {100.0 * $used / $core}]
    set aspect [expr {$width / $height}]
    set target_width [expr {ceil(sqrt($used / ($target / 100.0) * $aspect) / $step - 1e-9) * $step}]
    say [format "%-28s %10.1f %10.1f %10.1f %19s %11.2f%% %25s" "$tile_master $stage" $cells $macros $core \
      [format "%.3f x %.3f" $width $height] $utilisation($stage) \
      [format "%.3f x %.3f" $target_width [expr {$target_width / $aspect}]]]
  }
  say ""

  # GROWTH FROM SYNTHESIS TO ROUTING
  # Cells of the synthesised netlist are kept, resized or swapped for their scan twins by name; every other logic
  # cell was added by layout, and its class follows from the name that its step gives it. Hold buffers whose chain
  # ends on a scan input are scan hold. The unit served is the first named cell, macro or port downstream.
  say "GROWTH FROM SYNTHESIS TO ROUTING"
  set growth_checks {}
  say [format "%-28s %9s %9s %9s %9s %9s %9s %9s %9s %9s %9s %9s %9s %9s" level synthesised removed resized \
    "scan swap" hold "scan hold" clock port trunk repair scan other growth]
  foreach {level name routed} [list $tile_master tile_growth $tile_routed $env(SIZE_TOP_BLOCK) top_growth $top_routed] {
    set figures [growth $name]
    set added 0
    foreach class {hold scan_hold clock port trunk repair scan other} {
      incr added [dict get $figures $class]
    }
    set growth_cells [expr {$added - [dict get $figures removed]}]
    say [format "%-28s %9d %9d %9d %9d %9d %9d %9d %9d %9d %9d %9d %9d %9d" $level [dict get $figures synthesised] \
      [dict get $figures removed] [dict get $figures resized] [dict get $figures scan_swap] [dict get $figures hold] \
      [dict get $figures scan_hold] [dict get $figures clock] [dict get $figures port] [dict get $figures trunk] \
      [dict get $figures repair] [dict get $figures scan] [dict get $figures other] $growth_cells]
    set served {}
    foreach entry [lrange [dict get $figures served] 0 5] {
      lassign $entry class unit number
      lappend served "$class $unit $number"
    }
    say [format "%-28s %s" "  largest by unit served" [join $served {, }]]
    set accounted [expr {[dict get $figures kept] + [dict get $figures resized] + [dict get $figures scan_swap] \
      + [dict get $figures synth_tie] + [dict get $figures removed]}]
    lappend growth_checks "$level synthesised" [expr {$accounted == [dict get $figures synthesised]}] \
      "kept, resized, swapped and removed cells add to $accounted, synthesised [dict get $figures synthesised]"
    set logic [expr {[dict get $figures kept] + [dict get $figures resized] + [dict get $figures scan_swap] + $added}]
    set counted [dict get [counts $routed] logic]
    lappend growth_checks "$level routed" [expr {$logic == $counted}] \
      "classes add to $logic logic cells, the routed count is $counted"
  }
  say ""

  # MACROS
  say "MACROS BY MASTER"
  dict for {level counts} $levels {
    say [format "%-28s %s" $level [macro_text [dict get $counts macros]]]
  }
  say ""

  # CHECKS
  dict for {level counts} $levels {
    verdict "flavours $level" [expr {![dict get $counts unknown] && ![dict get $counts unclassed]}] \
      "[dict get $counts unknown] standard cells of no known flavour, [dict get $counts unclassed] instances neither\
       standard cell nor macro"
  }
  dict for {level counts} $levels {
    set slvt [share [dict get $counts logic_sl] [dict get $counts logic]]
    verdict "slvt $level" [expr {[dict get $counts logic] > 0 && $slvt <= $slvt_limit}] \
      [format "%.2f%% of %d logic cells (%.2f%% of all %d standard cells), limit %s%%" $slvt [dict get $counts logic] \
        [share [dict get $counts all_sl] [dict get $counts all]] [dict get $counts all] $slvt_limit]
  }

  foreach level [list "$tile_master placed" "$tile_master routed"] {
    set measured [dict get $levels $level macros]
    verdict "macros $level" [same_macros $measured $tile_macros] \
      "[macro_text $measured], expected [macro_text $tile_macros]"
  }
  set expected [dict create $tile_master $env(SIZE_TILES)]
  verdict "macros $env(SIZE_TOP_BLOCK) routed" [same_macros $top_macros $expected] \
    "[macro_text $top_macros], expected [macro_text $expected]"
  set expected [dict create]
  dict for {name number} $tile_macros {
    dict set expected $name [expr {$env(SIZE_TILES) * $number}]
  }
  verdict "macros block" [same_macros $block_macros $expected] \
    "[macro_text $block_macros], expected [macro_text $expected]"

  foreach {item ok text} $growth_checks {
    verdict "growth $item" $ok $text
  }

  set bound [expr {$target + $tolerance}]
  verdict "utilisation $tile_master placed" [expr {$utilisation(placed) <= $bound}] \
    [format "%.2f%%, bound %s%% + %s points = %s%% (routed %.2f%%, not judged)" $utilisation(placed) $target \
      $tolerance $bound $utilisation(routed)]
} message]} {
  verdict summary 0 "stopped short: $message"
}

finish
