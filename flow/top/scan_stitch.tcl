# SCAN CHAINS
# Sixteen chains, stitched by location after global placement. The RTL already runs chain j from scan_in[j]
# through chain j mod 8 of tiles 0, 1, 3, 2 (j < 8) or 4, 5, 7, 6 (j >= 8) to scan_out[j], and every tile pin stays
# as it is. The spine's own flops are inserted between the last tile and scan_out[j]: down one strip of the spine
# through the station flops of the chain's rows, through its share of the fabric (hclk) flops between two lockup
# latches, and through its share of the base strip, which it leaves towards the scan pins. The flow times the shift
# paths at the functional period, so no hop is longer than the one from the lowest station flops of row 2 down to
# the base strip.
global stitch_block
set block [ord::get_db_block]
set stitch_block $block
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set chains 16
set tile_chains 8

# Port, ICG or buffer behind a clock net.
proc clock_source {net depth} {
  global stitch_block
  if {$net eq "NULL" || $depth > 8} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        return [clock_source [$input getNet] [expr {$depth + 1}]]
      }
    }
  }
  return ""
}

# Serpentine order in bands 10 um high, so that neighbours in a chain are neighbours on the die.
proc snake {flops band_height} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {$y / $band_height}]
    lappend keyed [list $flop $band [expr {$band % 2 ? -$x : $x}]]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $entry 0 }]
}

proc by_x {a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}

proc by_y {a b} {
  expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}

proc split_even {items parts} {
  set groups {}
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    lappend groups [lrange $items [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
  }
  return $groups
}

# TILES AND ROWS
set tiles [dict create]
set row_bottom [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {u_tile(\d+)$} [$inst getName] -> number]} continue
  dict set tiles $number $inst
  set bottom [[$inst getBBox] yMin]
  dict set row_bottom [expr {$number / 2}] $bottom
}
set base_limit [dict get $row_bottom 0]
set upper_limit [dict get $row_bottom 2]

# FLOPS BY DOMAIN AND PLACE
set fabric {}
set base {}
set lower {}
set upper {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet] 0]
  lassign [$inst getLocation] x y
  switch -- $source {
    hclk { lappend fabric $inst }
    clk {
      if {$y < $base_limit} {
        lappend base $inst
      } elseif {$y < $upper_limit} {
        lappend lower $inst
      } else {
        lappend upper $inst
      }
    }
    default { utl::error FLW 961 "[$inst getName]: clock from '$source', not from clk or hclk" }
  }
}
set band [expr {10 * $dbu}]
# Within each share the flops behind one clock gate follow each other, in their order on the die. Two neighbours
# in a chain then share their clock path down to the gate, and a shift path between them needs no hold buffers
# for the spread of the padded taps, roots and gates. A gate's flops take the place of their mean in the share, and
# flops on the clock net itself keep their own, so the share still runs across the die in one sweep.
proc by_gate {flops} {
  set groups [dict create]
  set index 0
  foreach flop $flops {
    set driver "#$index"
    foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    dict lappend groups $driver [list $flop $index]
    incr index
  }
  set keyed {}
  dict for {driver members} $groups {
    set sum [tcl::mathop::+ 0 {*}[lmap member $members { lindex $member 1 }]]
    lappend keyed [list [lmap member $members { lindex $member 0 }] [expr {double($sum) / [llength $members]}]]
  }
  concat {*}[lmap entry [lsort -real -index 1 $keyed] { lindex $entry 0 }]
}

set fabric_groups [lmap group [split_even [snake $fabric $band] $chains] { by_gate $group }]
set base_groups [split_even [snake $base $band] $chains]
set row_groups {}
foreach half [list $lower $upper] {
  foreach strip [split_even [lsort -command by_x $half] [expr {$chains / 2}]] {
    lappend row_groups [lsort -command by_y $strip]
  }
}

# A strip is entered at the last tile's scan pins, near the foot of that tile. The flops above them are taken up and
# back down, every other one each way, and those below them downwards, so that the strip ends at its foot and no
# hop spans the strip.
proc down_from {flops entry} {
  set above {}
  set below {}
  foreach flop $flops {
    if {[lindex [$flop getLocation] 1] >= $entry} {
      lappend above $flop
    } else {
      set below [linsert $below 0 $flop]
    }
  }
  set up {}
  set down {}
  foreach {first second} $above {
    lappend up $first
    if {$second ne ""} {
      set down [linsert $down 0 $second]
    }
  }
  concat $up $down $below
}


# TILE PATH
proc is_port {object} {
  string match *dbBTerm $object
}

proc first_load {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    utl::error FLW 963 "[$net getName] has [llength $loads] loads, not one"
  }
  return [lindex $loads 0]
}

# The load at the end of a net and the buffers behind it.
proc last_load {net} {
  while 1 {
    set load [first_load $net]
    if {[is_port $load] || ![regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} {
      return $load
    }
    set net [[[$load getInst] findITerm Y] getNet]
  }
}

# Chain j as the netlist runs it from scan_in[j] to scan_out[j]: the tiles in their order, the last tile's scan_out
# net, and the first pin or port on that net.
proc tile_path {block chain pin} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set path {}
  while 1 {
    set load [last_load $net]
    if {[is_port $load]} {
      if {[$load getName] ne "scan_out\[$chain\]" || [llength $path] == 0} {
        utl::error FLW 964 "scan_in\[$chain\] reaches port [$load getName] after tiles '$path'"
      }
      break
    }
    set inst [$load getInst]
    if {![regexp {u_tile(\d+)$} [$inst getName] -> number] || [[$load getMTerm] getName] ne "scan_in\[$pin\]"} {
      set reached "[$inst getName] [[$load getMTerm] getName]"
      utl::error FLW 965 "scan_in\[$chain\] reaches $reached, not a tile's scan_in\[$pin\]"
    }
    lappend path $number
    set net [[$inst findITerm scan_out\[$pin\]] getNet]
  }
  return [list $path $net [first_load $net]]
}

# A net that only a tie cell is left on goes, with the tie.
proc detach {old} {
  if {$old eq "NULL" || [llength [$old getBTerms]] > 0} return
  set ties {}
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} return
    lappend ties $inst
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $old
}

proc redrive {target net} {
  set old [$target getNet]
  $target disconnect
  $target connect $net
  detach $old
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Threads flops onto a chain that ends in net at place. Gives the new end, its place and the longest hop so far.
proc thread {flops net place hop} {
  foreach flop $flops {
    redrive [$flop findITerm SI] $net
    set net [[$flop findITerm QN] getNet]
    set hop [expr {max($hop, [distance $place [$flop getLocation]])}]
    set place [$flop getLocation]
  }
  list $net $place $hop
}

# A lockup latch behind a flop, on the flop's own clock.
proc lockup {block master name flop net} {
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  $latch setLocation {*}[$flop getLocation]
  $latch setPlacementStatus PLACED
  return $output
}

# The buffers between the last tile and a scan_out port were placed by that tile, which drove the port before
# stitching. Once the chain leaves the base strip instead, they go beside the pin, inside the core, so that the long
# wire is on their input, where repair can drive it.
proc beside_port {load port} {
  global stitch_block
  set buffers {}
  while {![is_port $load]} {
    set inst [$load getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      utl::warn FLW 969 "scan stitch: [$inst getName] lies between the chain and $port"
      return
    }
    lappend buffers $inst
    set load [first_load [[$inst findITerm Y] getNet]]
  }
  if {[$load getName] ne $port} {
    utl::error FLW 970 "scan stitch: the chain reaches [$load getName], not $port"
  }
  set pin [[$stitch_block findBTerm $port] getBBox]
  set core [$stitch_block getCoreArea]
  foreach inst $buffers {
    set box [$inst getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - ([$box xMax] - [$box xMin]))}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - ([$box yMax] - [$box yMin]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 968 "scan stitch: [llength $buffers] buffers of $port move beside its pin"
}

# STITCH
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %5s %-8s %5s %6s %5s %8s  %s" chain tiles path rows fabric base "hop um" "last flop"]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set synchroniser_ends 0
set longest_hop 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set pin [expr {$chain % $tile_chains}]
  lassign [tile_path $block $chain $pin] path net exit
  set expected [expr {$chain < $chains / 2 ? {0 1 3 2} : {4 5 7 6}}]
  if {$path ne $expected} {
    utl::error FLW 966 "chain $chain runs through tiles $path, not $expected"
  }
  lassign [[[dict get $tiles [lindex $path end]] findITerm scan_out\[$pin\]] getAvgXY] found x y
  if {!$found} {
    utl::error FLW 967 "tile [lindex $path end] has no shape for scan_out\[$pin\]"
  }
  set place [list $x $y]
  set hop 0

  set rows [by_gate [down_from [lindex $row_groups $chain] $y]]
  lassign [thread $rows $net $place $hop] net place hop

  # Lockup latches on the launching clock lead into and out of the fabric share. Each holds its bit through the
  # high phase of that clock, so the next flop can't take a bit that was launched on the same edge while hclk's
  # edge stays within the shift window around clk's, which the shift constraints time.
  set fabric_flops [lindex $fabric_groups $chain]
  if {[llength $fabric_flops] > 0} {
    set net [lockup $block $lockup_master scan_lockup_${chain}_in [lindex $rows end] $net]
    lassign [thread $fabric_flops $net $place $hop] net place hop
    set net [lockup $block $lockup_master scan_lockup_${chain}_out [lindex $fabric_flops end] $net]
  }

  # The base share ends at its flop nearest the scan pins. A chain never ends on a synchroniser's first stage:
  # such a flop changes places with the one before it.
  set base_flops [lindex $base_groups $chain]
  set first_x [lindex [[lindex $base_flops 0] getLocation] 0]
  if {[llength $base_flops] > 1 && $first_x < [lindex [[lindex $base_flops end] getLocation] 0]} {
    set base_flops [lreverse $base_flops]
  }
  set base_flops [by_gate $base_flops]
  if {[llength $base_flops] > 1 && [string match {*sync*stage_first*} [[lindex $base_flops end] getName]]} {
    set base_flops [lreplace $base_flops end-1 end [lindex $base_flops end] [lindex $base_flops end-1]]
    incr synchroniser_ends
  }
  lassign [thread $base_flops $net $place $hop] net place hop

  redrive $exit $net
  beside_port $exit scan_out\[$chain\]
  set longest_hop [expr {max($longest_hop, $hop)}]

  set end [expr {[llength $base_flops] > 0 ? [[lindex $base_flops end] getName] : "tile [lindex $path end]"}]
  puts $report [format "%-6d %5d %-8s %5d %6d %5d %8.1f  %s" $chain [llength $path] [join $path -] [llength $rows] \
    [llength $fabric_flops] [llength $base_flops] [expr {double($hop) / $dbu}] $end]
}
close $report
set longest_hop [format %.1f [expr {double($longest_hop) / $dbu}]]
utl::info FLW 962 "scan stitch: $chains chains over [llength $fabric] fabric, [llength $base] base and\
  [expr {[llength $lower] + [llength $upper]}] station flops; longest hop $longest_hop um;\
  $synchroniser_ends ends moved off a synchroniser"
