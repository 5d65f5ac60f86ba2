proc add_region {name box members} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign [lmap value $box {expr {round($value * $dbu)}}] x_min y_min x_max y_max
  odb::dbBox_create $region $x_min $y_min $x_max $y_max
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "Region $name: [llength $members] cells in [lmap value $box {format %.2f $value}]"
}

proc insts_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

proc cells_named {pattern} {
  lmap inst [insts_named $pattern] {
    if {[[$inst getMaster] isBlock]} continue
    set inst
  }
}

# The cells that drive a macro's inputs, so a bank's address, write data and enables are made in its channel.
proc drivers_of {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal]} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && ![[[$other getInst] getMaster] isBlock]} {
        lappend found [$other getInst]
      }
    }
  }
  lsort -unique $found
}

# The cells whose every load is already in the list, taken again until none is added, so the selects in front of
# the buffer entries and the bank inputs join their buffer. Flip-flops and clock gates join only by name.
proc with_fan_in {cells} {
  foreach inst $cells {
    set member($inst) 1
  }
  while 1 {
    set added {}
    foreach inst [array names member] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
          set driver [$other getInst]
          if {![$other isOutputSignal] || [info exists member($driver)] || [[$driver getMaster] isBlock]} continue
          if {[regexp {^(DFF|SDF|ICG)} [[$driver getMaster] getName]]} continue
          set inside 1
          foreach output [$driver getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
              if {![$load isOutputSignal] && ![info exists member([$load getInst])]} {
                set inside 0
              }
            }
            if {[llength [[$output getNet] getBTerms]]} {
              set inside 0
            }
          }
          if {$inside} {
            lappend added $driver
          }
        }
      }
    }
    if {![llength $added]} break
    foreach inst $added {
      set member($inst) 1
    }
  }
  array names member
}

# The cells that read a macro's outputs: for a pool bank, the select of its pair.
proc loads_of {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    foreach other [$net getITerms] {
      if {![$other isOutputSignal] && ![[[$other getInst] getMaster] isBlock]} {
        lappend found [$other getInst]
      }
    }
  }
  lsort -unique $found
}

proc bank_macro {bank} {
  set macro [lindex [insts_named "^u_pool\\.g_bank\\\[$bank\\\]\\.u_port\\.u_bank\\.u_ram\$"] 0]
  if {$macro eq ""} {
    error "no macro for pool bank $bank"
  }
  return $macro
}

proc area_of {cells} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

# PIN CHANNELS
# Each channel holds the write buffers of the banks that face it, with their clock gates, the selects in front of
# the entries and the drivers of the bank inputs, and the read select of each pair between them. Left free, the
# placer gathered all eight buffers in the strip on the shared write bus, so their write data crossed the pool a
# second time. Held anywhere in their channel, they spread along the write data pins, and the write bus then ran
# the length of the channels and along the die's edges. So the buffers stand within 56 um of the strip, where the
# write bus ends, and only each bank's own write data runs down the channel.
# A region is a fence, which keeps every other cell out, so it takes the whole of what belongs there. The regions
# steer global placement alone and are released after it, so that repair, hold and clock buffers on these nets can
# stand anywhere.
# The first channel is cut from the logic column, which is the fullest part of the tile, so it is only as wide as
# its buffers need at about half density.
set port_reach 56.0
set channels [list \
  [list [expr {$x0 - $::halo - $port_width}] [expr {$x0 - $::halo}] {0 4}] \
  [list [expr {$x1 + $bank_width + $::halo}] [expr {$x2 - $::halo}] {1 2 5 6}] \
  [list [expr {$x3 + $bank_width + $::halo}] $core_right {3 7}]]
set channel 0
foreach entry $channels {
  lassign $entry left right banks
  set lower {}
  set upper {}
  set selects {}
  foreach bank $banks {
    set macro [bank_macro $bank]
    set port [concat [cells_named "^u_pool\\.g_bank\\\[$bank\\\]\\."] [drivers_of $macro]]
    if {$bank < 4} {
      lappend lower {*}$port
    } else {
      lappend upper {*}$port
    }
    lappend selects {*}[loads_of $macro]
  }
  set lower [with_fan_in [lsort -unique $lower]]
  set upper [with_fan_in [lsort -unique $upper]]
  set taken [concat $lower $upper]
  set selects [lmap inst [with_fan_in [lsort -unique $selects]] {
    if {$inst in $taken} continue
    set inst
  }]
  foreach part {lower selects upper} box [list \
    [list $left [expr {$strip_bottom - $port_reach}] $right $strip_bottom] \
    [list $left $strip_bottom $right $strip_top] \
    [list $left $strip_top $right [expr {$strip_top + $port_reach}]]] {
    set members [set $part]
    add_region channel${channel}_$part $box $members
    lassign $box x_min y_min x_max y_max
    puts [format "Region channel%d_%s: %.0f um2 of cells, %.0f%% of its area" $channel $part [area_of $members] \
      [expr {100 * [area_of $members] / (($x_max - $x_min) * ($y_max - $y_min))}]]
  }
  incr channel
}

# CHANNEL ENDS
# Beyond its fences, a far channel is reached from the logic column only through the strip or through the core's
# 2.16 um margin under the banks, where 19 tracks run. The drain table spilled into the foot of the middle channel
# and overflowed that margin by 1,565, so the ends of the middle and edge channels take no cells in global
# placement. They are released with the regions.
foreach entry [lrange $channels 1 end] {
  lassign $entry left right
  create_blockage -region [list $left $core_bottom $right [expr {$strip_bottom - $port_reach}]]
  create_blockage -region [list $left [expr {$strip_top + $port_reach}] $right $core_top]
}

