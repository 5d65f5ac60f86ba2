# CLOCK BALANCE
# Pad buffers go ahead of clock drivers until their sinks reach the latest. A tile's registers are clocked the
# tile's own tree latency after its clock pin, so a tile pin counts with that latency added: the mean of the
# shortest and longest clock tree paths in the tile's slow view. Each tile pin, each register root of
# clock_trunk.tcl and each clock gate is padded by its own sinks, first with larger buffers and then with smaller
# ones. A tree counts by the mean latency of its registers at the slow corner, after its part's tap. The feeds
# to the taps are made equal in length by the router instead. hclk's roots and gates are balanced among
# themselves in the same way.
global trunk_cells
set block [ord::get_db_block]
set db [ord::get_db]

source [file join [file dirname [info script]] clock_procs.tcl]

# TILE LATENCY
set tree_paths [tile_tree_paths]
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
# is far off on their long wires, does not enter the balance. The roots and gates of a part count from the far end
# of its tap net, at the input of its gates root, for the same reason: when the base strip's tap stood one step
# above its roots, the estimate of that net alone put the base's trees 50 ps after the rows'.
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

# Every target is padded towards one aim, the latest target as the tree left it, which stays fixed. Coarse pads
# go in while the target stays at or below the aim, then fine pads while each brings the target nearer, and a pad
# comes out again where the target has ended past the aim and is nearer without it. Pads on one target move the
# others that share its nets, so the targets are swept three times. The first balance aimed at the latest target
# of each round and rounded the pads, so the aim rose round by round: every tile driver, the latest target to
# start with, took two pads (73 ps at the slow corner, S-F7) and the gates and roots as many more.
proc balance {targets coarse fine} {
  set found [latencies $targets]
  set aim [tcl::mathfunc::max {*}[dict values $found]]
  set latest [lindex [lsort -real -stride 2 -index 1 -decreasing $found] 0]
  utl::info FLW 981 [format "clock balance: aim %.1f ps after the tap, set by %s" $aim $latest]
  set pads [dict create]
  for {set sweep 0} {$sweep < 3} {incr sweep} {
    set found [latencies $targets]
    dict for {driver latency} $found {
      if {$sweep > 0 && abs($aim - $latency) < 5} continue
      set pins [dict create $driver [dict get $targets $driver]]
      while {$latency > $aim && [dict exists $pads $driver] && [llength [dict get $pads $driver]]} {
        lassign [lindex [dict get $pads $driver] end] name master
        unpad $name
        set next [dict get [latencies $pins] $driver]
        if {abs($aim - $next) >= abs($aim - $latency)} {
          set name [pad $driver $master]
          dict set pads $driver [lreplace [dict get $pads $driver] end end [list $name $master]]
          break
        }
        dict set pads $driver [lrange [dict get $pads $driver] 0 end-1]
        set latency $next
      }
      foreach master [list $coarse $fine] {
        while {$latency < $aim} {
          set name [pad $driver $master]
          set next [dict get [latencies $pins] $driver]
          set kept [expr {$master eq $coarse ? $next <= $aim : abs($aim - $next) < abs($aim - $latency)}]
          if {!$kept} {
            unpad $name
            break
          }
          set latency $next
          dict lappend pads $driver [list $name $master]
        }
      }
    }
  }
  estimate_parasitics -placement
  return [dict map {driver added} $pads {llength $added}]
}

# TILES, ROOTS AND GATES
set targets [dict create]
for {set number 0} {$number < 8} {incr number} {
  dict set targets u_tile$number [list u_tile$number/clk]
  dict set ::reference u_tile$number clk_tap_row[expr {$number / 2}]_buffer/Y
}
foreach part {base row0 row1 row2 row3} {
  set start clk_tap_${part}_buffer/Y
  if {[$block findInst clk_${part}_gates_root] ne "NULL"} {
    set start clk_${part}_gates_root/A
  }
  set net [$block findNet clk_$part]
  if {$net ne "NULL"} {
    dict set targets clk_${part}_root [clock_sinks $net]
    dict set ::reference clk_${part}_root $start
  }
  set gates [$block findNet clk_${part}_gates]
  if {$gates eq "NULL"} continue
  foreach gate [clock_gates $gates] {
    dict set targets [$gate getName] [clock_sinks [[$gate findITerm GCLK] getNet]]
    dict set ::reference [$gate getName] $start
  }
}
set coarse_pad [$db findMaster BUFx4_ASAP7_75t_R]
set fine_pad [$db findMaster BUFx2_ASAP7_75t_R]
set pads [balance $targets $coarse_pad $fine_pad]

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
set pads [dict merge $pads [balance $fabric $coarse_pad $fine_pad]]

set found [latencies $targets]
set latest [tcl::mathfunc::max {*}[dict values $found]]
set earliest [tcl::mathfunc::min {*}[dict values $found]]
set all {}
dict for {driver latency} $found {
  set times [arrivals [dict get $targets $driver]]
  lappend all {*}$times
  utl::info FLW 982 [format "clock balance: %-28s mean %6.1f ps, %6.1f to %6.1f, %2d pad buffers" $driver $latency \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[dict exists $pads $driver] ? [dict get $pads $driver] : 0}]]
}
utl::info FLW 983 [format "clock balance: means within %.1f ps, tile registers and spine registers from %.1f to %.1f ps" \
  [expr {$latest - $earliest}] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
if {[dict size $fabric] > 0} {
  set found [latencies $fabric]
  utl::info FLW 988 [format "clock balance: hclk means from %.1f to %.1f ps over %d roots and gates" \
    [tcl::mathfunc::min {*}[dict values $found]] [tcl::mathfunc::max {*}[dict values $found]] [dict size $found]]
}
set_dont_touch [get_cells $trunk_cells]
