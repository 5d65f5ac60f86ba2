# CLOCK TRUNK
# clk climbs the centre of the spine from its port in buffered feeds, one to each tile row's mid-height and one to
# the base strip. Each row's tap drives both tile clock pins and two roots for the row's spine registers: one for
# the registers on the clock itself and one for the clock gates. The base strip's registers
# hang on two such roots, and hclk gets the same pair beside the register block. The tree builder then grows
# trees under the roots and under the clock gates alone (CTS_ARGS below), and clock_balance.tcl pads the taps,
# roots and gates after it so that the spine registers meet the tile's own registers. The tree builder does not
# balance the trees behind the gates against their parent's when it is given both, so the gates have roots of
# their own to be padded.
global trunk_cells
set trunk_cells {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
lassign [ord::get_die_area] die_left die_bottom die_right die_top
set centre [expr {($die_left + $die_right) / 2}]

# The platform estimates clock wire at 51 ohm/um, about three times the M5 to M7 that the trunk and trees route
# on, which made the tree builder and the balance below misjudge long clock nets.
set_wire_rc -clock -layer M5

# The trunk and the trees take SLVT cells, which are about a sixth faster than LVT and a third faster than RVT
# at the slow corner, because the clock's insertion is over its limit. The feeds are inverter chains: an inverter
# stage is about half a buffer's delay, and most of a feed's delay is its wire charged through the drivers, which
# more stages do not shorten.
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set root_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set feed_master [$db findMaster INVx13_ASAP7_75t_SL]

# New cells are kept from later steps once wired.
proc add_clock_cell {master name x y input output} {
  global trunk_cells
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend trunk_cells $name
  return $inst
}

# TILES AND ROWS
set tiles [dict create]
set row_middle [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {u_tile(\d+)$} [$inst getName] -> number]} continue
  dict set tiles $number $inst
  set box [$inst getBBox]
  dict set row_middle [expr {$number / 2}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$number == 0} {
    set base_limit [expr {double([$box yMin]) / $dbu}]
  }
}
set rows [dict size $row_middle]

# FEEDS
# The port's root drives one feed for the base strip and one for each row. All feeds have the length of the climb
# to row 3 and as many inverters, so that they give one latency at every corner: a feed to a lower part climbs
# partway and turns back down to it. Padding lower taps with cells instead, as first built, matched wire delay
# that does not shrink at the fast corner, and the registers then spread over 140 ps there. Each feed ends in a
# tap inverter at its part, an even number of stages from the root, which drives the part's tile pins and
# register roots.
set port_net [[$block findBTerm clk] getNet]
set sinks [$port_net getITerms]
set root_net [odb::dbNet_create $block clk_trunk_0]
add_clock_cell $trunk_master clk_trunk_root $centre 4 $port_net $root_net

# Roots for the registers of one part and for its clock gates.
proc add_roots {part x y node master} {
  set block [ord::get_db_block]
  set nets {}
  foreach suffix {"" _gates} {
    set net [odb::dbNet_create $block clk_$part$suffix]
    add_clock_cell $master clk_$part${suffix}_root $x $y $node $net
    lappend nets $net
    set y [expr {$y + 2}]
  }
  return $nets
}

set start 4
set targets [dict create base 14]
dict for {row middle} $row_middle {
  dict set targets row$row [expr {$middle - 4}]
}
set reach [expr {[tcl::mathfunc::max {*}[dict values $targets]] - $start}]
# The first inverter of each feed stands beside the root, so that the root drives no long wire.
set stages 6
set step [expr {$reach / ($stages - 1)}]
set lane [expr {-2 * 3.0}]
set part_nets [dict create]
set tap_net [dict create]

# Every feed folds where its far end comes back down to its part, and its inverters stand a step apart along it;
# the router makes a row's segments as long as each other. The base strip's fold fell inside its third segment,
# whose ends then stood 11 um apart and were not lengthened (S-F7). Its tap was then put one step above the port,
# driving the base roots down the tap net, and that net, a step of wire where a row's tap nets are short, put the
# base tap 65 ps after row 0's at sign-off's fast corner and the base gates root another 46 ps later (S-F9). Wire
# delay does not shrink at the fast corner as the cells' does, so the base strip's registers came early against
# the reference register at the slow corner and late at the fast one, and the stream inputs had no window left
# for both setup and hold. The base feed's fourth inverter now stands at the fold, three even segments climb to
# it and two come down to the base roots, so every segment is straight, the feed has the rows' length and its tap
# stands beside its roots.
dict for {part target} $targets {
  set turn [expr {($start + $reach + $target) / 2}]
  set alongs {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    lappend alongs [expr {($stage - 1) * $step}]
  }
  if {$part eq "base"} {
    set fold [expr {$turn - $start}]
    set rest [expr {($reach - $fold) / 2}]
    set alongs [list 0 [expr {$fold / 3}] [expr {2 * $fold / 3}] $fold [expr {$fold + $rest}] $reach]
  }
  set x [expr {$centre + $lane}]
  set lane [expr {$lane + 3.0}]
  set net $root_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [lindex $alongs [expr {$stage - 1}]]
    set y [expr {$along <= $turn - $start ? $start + $along : 2 * $turn - $start - $along}]
    set name [expr {$stage == $stages ? "clk_tap_$part" : "clk_feed_${part}_$stage"}]
    set next [odb::dbNet_create $block $name]
    add_clock_cell $feed_master ${name}_buffer $x $y $net $next
    set net $next
  }
  dict set tap_net $part $net
  dict set part_nets $part [add_roots $part [expr {$centre - 4}] [expr {$target + 4}] $net $root_master]
}

# SINKS
# Tile pins go to their row's tap, every other sink to the roots of its row by height, or to the base strip's. A
# tap drives its tile pins with no buffer between: a buffer beside each pin, as first built, put some 25 ps on
# the latest tile and so on every SRAM clock pin behind it (S-F14), while the tap drove the same wire to it.
set moved [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    regexp {u_tile(\d+)$} [$inst getName] -> number
    set net [dict get $tap_net row[expr {$number / 2}]]
  } else {
    lassign [$inst getLocation] x y
    set y [expr {double($y) / $dbu}]
    if {$y < $base_limit} {
      set part base
    } else {
      set nearest 0
      dict for {row middle} $row_middle {
        if {abs($y - $middle) < abs($y - [dict get $row_middle $nearest])} {
          set nearest $row
        }
      }
      set part row$nearest
    }
    set net [lindex [dict get $part_nets $part] [string match ICG* [[$inst getMaster] getName]]]
  }
  $iterm disconnect
  $iterm connect $net
  dict incr moved [$net getName]
}
dict for {name count} $moved {
  utl::info FLW 971 "clock trunk: $count sinks on $name"
}

# FABRIC CLOCK
# hclk's registers hang on a plain root and a gates root at the middle of its sinks, beside the register block,
# fed by one buffer there.
set hclk_net [[$block findBTerm hclk] getNet]
set hclk_sinks [$hclk_net getITerms]
set sum_x 0.0
set sum_y 0.0
foreach iterm $hclk_sinks {
  lassign [[$iterm getInst] getLocation] x y
  set sum_x [expr {$sum_x + double($x) / $dbu}]
  set sum_y [expr {$sum_y + double($y) / $dbu}]
}
set fabric_x [expr {$sum_x / [llength $hclk_sinks]}]
set fabric_y [expr {$sum_y / [llength $hclk_sinks]}]
set fabric_feed [odb::dbNet_create $block clk_fabric_feed]
add_clock_cell $trunk_master clk_fabric_feed_buffer $fabric_x $fabric_y $hclk_net $fabric_feed
dict set part_nets fabric [add_roots fabric $fabric_x [expr {$fabric_y + 2}] $fabric_feed $root_master]
foreach iterm $hclk_sinks {
  set net [lindex [dict get $part_nets fabric] [string match ICG* [[[$iterm getInst] getMaster] getName]]]
  $iterm disconnect
  $iterm connect $net
  dict incr moved [$net getName]
}
utl::info FLW 973 "clock trunk: [llength $hclk_sinks] hclk sinks on clk_fabric and clk_fabric_gates"

# A root that was given no sink goes.
set root_nets {}
dict for {part nets} $part_nets {
  foreach net $nets {
    if {[llength [$net getITerms]] > 1} {
      lappend root_nets $net
      continue
    }
    set root [[lindex [$net getITerms] 0] getInst]
    set trunk_cells [lsearch -all -inline -not -exact $trunk_cells [$root getName]]
    odb::dbInst_destroy $root
    odb::dbNet_destroy $net
  }
}

# TREE NETS
# The roots and every clock gate behind them get trees; the trunk and the taps keep what is built here.
set tree_nets $root_nets
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  foreach iterm [[lindex $tree_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL" && [lsearch -exact $tree_nets $gated] < 0} {
      lappend tree_nets $gated
    }
  }
}
set names [lmap net $tree_nets { $net getName }]
utl::info FLW 972 "clock trunk: trees on [llength $names] nets, [expr {[llength $names] - [llength $root_nets]}] behind clock gates"

# CLOCK GATES
# The RTL instantiates every clock gate as the regular-threshold ICGx1. The gates take the SLVT cell of the same
# size and function, as the tile's do, since each one stands between a tap and some 560 registers.
set gate_master [$db findMaster ICGx1_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
  }
}

set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets {clk_trunk_* clk_feed_* clk_tap_* clk_fabric_feed}]

set ::env(CTS_ARGS) [list -clk_nets $names -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL -max_skew 20 -sink_clustering_size 24 -sink_clustering_max_diameter 40]
