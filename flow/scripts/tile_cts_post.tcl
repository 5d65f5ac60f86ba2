set block [ord::get_db_block]

# MACRO CLOCK PINS
# Each macro's clock pin is driven by a buffer of its own, fed from a net of the register tree that no clock gate
# stops. The tree has no ungated leaf near the pool banks, and a bank hung on the nearest one arrived 100 to 300 ps
# after the flops, so each pin tries the nearest such nets, through one buffer or two, and keeps the one whose
# arrival at the slow corner lies nearest the flops' mean.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]

proc ungated_tree_nets {root} {
  set found [list $root]
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    lappend found {*}$next
    set nets $next
  }
  return $found
}

# Midpoint of the early and late arrival of the rising clock at a pin, at the slow corner.
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc buffer_pins {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set input $iterm }
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  list $input $output
}

set flop_pins {}
set index 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [incr index] % 20 == 0} {
    lappend flop_pins [get_pins [$inst getName]/CLK]
  }
}
set target [expr {[tcl::mathop::+ {*}[lmap pin $flop_pins {clock_arrival $pin}]] / [llength $flop_pins]}]
puts [format "Clock tree: flops' mean clock arrival %.1f ps at the slow corner" $target]

set tree [ungated_tree_nets [[$block findBTerm clk] getNet]]
set count 0
foreach entry $::tile_macro_clocks {
  lassign $entry name pin
  set macro_pin [[$block findInst $name] findITerm $pin]
  lassign [$macro_pin getAvgXY] found x y
  set box [[$macro_pin getInst] getBBox]
  set front [expr {$x <= [$box xMin] ? $x - round(3 * $dbu) : $x + round(3 * $dbu)}]

  # NEAREST NETS
  set ranked {}
  foreach net $tree {
    set nearest ""
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found px py
      set distance [expr {abs($px - $front) + abs($py - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne ""} {
      lappend ranked [list $net $nearest]
    }
  }
  set candidates [lrange [lsort -real -index 1 $ranked] 0 7]

  # BUFFERS
  set last [odb::dbInst_create $block $clock_buffer clock_macro_buffer_${count}_1]
  set first [odb::dbInst_create $block $clock_buffer clock_macro_buffer_${count}_0]
  foreach inst [list $first $last] {
    $inst setLocation $front $y
    $inst setPlacementStatus PLACED
  }
  lassign [buffer_pins $first] first_in first_out
  lassign [buffer_pins $last] last_in last_out
  set macro_net [odb::dbNet_create $block clock_macro_net_${count}_1]
  set inner_net [odb::dbNet_create $block clock_macro_net_${count}_0]
  $last_out connect $macro_net
  $macro_pin connect $macro_net
  $first_out connect $inner_net

  # TRIALS
  # A trial is judged by the macro pin's arrival, and refused where it slows the net's own loads by more than
  # 2 ps. Judged by the macro pin alone, two bank buffers were hung on a net of the tree's upper levels, which
  # lengthened it to the banks by some 90 um and put 219 port registers under it 30 to 50 ps after the rest (T-F7).
  set best ""
  set fallback ""
  foreach candidate $candidates {
    set net [lindex $candidate 0]
    set load ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && ![string match clock_macro_buffer_* [[$iterm getInst] getName]]} {
        set load [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        break
      }
    }
    $first_in disconnect
    $last_in disconnect
    estimate_parasitics -placement
    set unloaded [clock_arrival $load]
    foreach depth {1 2} {
      $first_in disconnect
      $last_in disconnect
      if {$depth == 1} {
        $last_in connect $net
      } else {
        $first_in connect $net
        $last_in connect $inner_net
      }
      estimate_parasitics -placement
      set arrival [clock_arrival [get_pins $name/$pin]]
      set slowed [expr {[clock_arrival $load] - $unloaded}]
      set trial [list $net $depth $arrival $slowed]
      if {$fallback eq "" || $slowed < [lindex $fallback 3]} {
        set fallback $trial
      }
      if {$slowed > 2.0} continue
      if {$best eq "" || abs($arrival - $target) < abs([lindex $best 2] - $target)} {
        set best $trial
      }
    }
  }
  if {$best eq ""} {
    set best $fallback
  }
  lassign $best net depth arrival slowed
  $first_in disconnect
  $last_in disconnect
  if {$depth == 1} {
    $last_in connect $net
    odb::dbInst_destroy $first
    odb::dbNet_destroy $inner_net
  } else {
    $first_in connect $net
    $last_in connect $inner_net
  }
  puts [format "Clock tree: %s/%s from %s through %d buffer(s), arrival %.1f ps, its loads %.1f ps later" $name $pin \
    [$net getName] $depth $arrival $slowed]
  incr count
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_macro_buffer_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# PORT BUDGETS
# The constraints are read again once the tree is built, so that port delays count from the registers' mean clock
# arrival. The flow has dropped its own constraint file's name by now.
source $::env(TILE_TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# Setup and hold at both corners, hold with the flow's margin.
repair_timing_helper
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set reports $::env(REPORTS_DIR)
source [file join [file dirname [info script]] tile_slack_report.tcl]
tile_slack_report $reports/4_tile_slack.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/4_tile_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/4_tile_hold_paths.rpt
report_design_area > $reports/4_tile_area.rpt
report_cell_usage -verbose > $reports/4_tile_cells.rpt

# ROUTING RESOURCES
# After the tree and hold repair, the global route overflowed by 302 at the platform's derating of 0.25, 236 of it on
# the upright layers where the logic column's wires cross the strip's lower edge, while the router found free tracks
# on every such edge and only 1.7% of the die above what detailed routing can fill. The upright layers are derated
# by 0.15, and the detailed router judges the rest. The setting is kept in the database for the routing steps.
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M5 0.15

write_def $::env(RESULTS_DIR)/4_cts.def
