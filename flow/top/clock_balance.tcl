# CLOCK BALANCE
# Pad buffers go ahead of clock drivers until their sinks reach the latest. A tile's registers are clocked the
# tile's own tree latency after its clock pin, so a tile pin counts with that latency added: the mean of the
# shortest and longest clock tree paths in the tile's slow view. Each tile driver, each register root of
# clock_trunk.tcl and each clock gate is padded by its own sinks, and last a round of smaller buffers takes up what
# is left. A tree counts by the mean latency of its registers at the slow corner, after its part's tap. The feeds
# to the taps are made equal in length by the router instead. hclk's roots and gates are balanced among
# themselves in the same way.
global trunk_cells
set block [ord::get_db_block]
set db [ord::get_db]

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

# TILE LATENCY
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
set ::tile_latency [expr {([lindex $tree_paths 0] + [lindex $tree_paths 1]) / 2.0}]
utl::info FLW 987 [format "clock balance: tile clock tree paths %.1f to %.1f ps, tile pins count %.1f ps late" \
  {*}$tree_paths $::tile_latency]

proc arrivals {pins} {
  lmap pin $pins {
    expr {[get_property [get_pins $pin] arrival_max_rise] + ([string match u_tile*/clk $pin] ? $::tile_latency : 0.0)}
  }
}

proc mean_arrival {pins} {
  set times [arrivals $pins]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# A target counts from the output of its part's tap (or of hclk's feed), so that the estimate of the feeds, which
# is far off on their long wires, does not enter the balance.
set ::reference [dict create]

proc latencies {targets} {
  estimate_parasitics -placement
  set found [dict create]
  dict for {driver pins} $targets {
    set start 0.0
    if {[dict exists $::reference $driver]} {
      set start [get_property [get_pins [dict get $::reference $driver]] arrival_max_rise]
    }
    dict set found $driver [expr {[mean_arrival $pins] - $start}]
  }
  return $found
}

# A buffer goes in between the driver or gate and the net that feeds it.
proc pad {driver master} {
  global trunk_cells
  set block [ord::get_db_block]
  set inst [$block findInst $driver]
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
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
  $cell setLocation {*}[$inst getLocation]
  $cell setPlacementStatus PLACED
  lappend trunk_cells $name
}

# Pads each driver until the mean latency of its sinks reaches the latest, by whole pad buffers: the delay of one
# is measured on the first driver that needs it.
proc balance {targets master} {
  set pads [dict create]
  set step 0.0
  for {set round 0} {$round < 3} {incr round} {
    set found [latencies $targets]
    set latest [tcl::mathfunc::max {*}[dict values $found]]
    set added 0
    dict for {driver latency} $found {
      set gap [expr {$latest - $latency}]
      if {$step == 0.0} {
        if {$gap < 10} continue
        pad $driver $master
        dict incr pads $driver
        set step [expr {[dict get [latencies [dict create $driver [dict get $targets $driver]]] $driver] - $latency}]
        utl::info FLW 981 [format "clock balance: a %s adds %.1f ps" [$master getName] $step]
        set gap [expr {$gap - $step}]
        incr added
      }
      set count [expr {int(round($gap / $step))}]
      for {set index 0} {$index < $count} {incr index} {
        pad $driver $master
        dict incr pads $driver
        incr added
      }
    }
    if {$added == 0} break
  }
  return $pads
}

# DRIVERS, ROOTS AND GATES
set targets [dict create]
for {set number 0} {$number < 8} {incr number} {
  dict set targets clk_tile${number}_driver [list u_tile$number/clk]
  dict set ::reference clk_tile${number}_driver clk_tap_row[expr {$number / 2}]_buffer/Y
}
foreach part {base row0 row1 row2 row3} {
  set net [$block findNet clk_$part]
  if {$net ne "NULL"} {
    dict set targets clk_${part}_root [clock_sinks $net]
    dict set ::reference clk_${part}_root clk_tap_${part}_buffer/Y
  }
  set gates [$block findNet clk_${part}_gates]
  if {$gates eq "NULL"} continue
  foreach gate [clock_gates $gates] {
    dict set targets [$gate getName] [clock_sinks [[$gate findITerm GCLK] getNet]]
    dict set ::reference [$gate getName] clk_tap_${part}_buffer/Y
  }
}
set pads [balance $targets [$db findMaster BUFx4_ASAP7_75t_R]]
set fine [balance $targets [$db findMaster BUFx2_ASAP7_75t_R]]

# FABRIC CLOCK
set fabric [dict create]
set net [$block findNet clk_fabric]
if {$net ne "NULL"} {
  dict set fabric clk_fabric_root [clock_sinks $net]
  dict set ::reference clk_fabric_root clk_fabric_feed_buffer/Y
}
set gates [$block findNet clk_fabric_gates]
if {$gates ne "NULL"} {
  foreach gate [clock_gates $gates] {
    dict set fabric [$gate getName] [clock_sinks [[$gate findITerm GCLK] getNet]]
    dict set ::reference [$gate getName] clk_fabric_feed_buffer/Y
  }
}
set pads [dict merge $pads [balance $fabric [$db findMaster BUFx4_ASAP7_75t_R]]]
set fine [dict merge $fine [balance $fabric [$db findMaster BUFx2_ASAP7_75t_R]]]

set found [latencies $targets]
set latest [tcl::mathfunc::max {*}[dict values $found]]
set earliest [tcl::mathfunc::min {*}[dict values $found]]
set all {}
dict for {driver latency} $found {
  set times [arrivals [dict get $targets $driver]]
  lappend all {*}$times
  utl::info FLW 982 [format "clock balance: %-28s mean %6.1f ps, %6.1f to %6.1f, %2d pad buffers" $driver $latency \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {([dict exists $pads $driver] ? [dict get $pads $driver] : 0) + ([dict exists $fine $driver] ? [dict get $fine $driver] : 0)}]]
}
utl::info FLW 983 [format "clock balance: means within %.1f ps, tile registers and spine registers from %.1f to %.1f ps" \
  [expr {$latest - $earliest}] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
if {[dict size $fabric] > 0} {
  set found [latencies $fabric]
  utl::info FLW 988 [format "clock balance: hclk means from %.1f to %.1f ps over %d roots and gates" \
    [tcl::mathfunc::min {*}[dict values $found]] [tcl::mathfunc::max {*}[dict values $found]] [dict size $found]]
}
set_dont_touch [get_cells $trunk_cells]
