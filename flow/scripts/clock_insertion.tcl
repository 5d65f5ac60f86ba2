source [file join [file dirname [info script]] flat_read.tcl]

foreach name {CLOCK_INSERTION_LIMIT CLOCK_SKEW_LIMIT CLOCK_LIMITED} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    flat_stop "input: $name is not set"
  }
}
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set limited $::env(CLOCK_LIMITED)
set judged [expr {$corner eq "slow"}]

# SINKS
# Every flop and SRAM clock pin. all_registers gives a register file only one of its two clock pins.
set sinks {}
set tile_names [lsort [lmap tile $tiles {get_full_name $tile}]]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  dict set sinks $name [list $pin [expr {[lindex [split $name /] 0] in $tile_names ? "tile" : "top"}]]
}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "is_memory"] -filter "is_clock"] {
  dict set sinks [get_full_name $pin] [list $pin sram]
}
if {![dict size $sinks]} {
  flat_stop "sinks: no flop or SRAM clock pin found"
}

# ARRIVALS
# A sink's insertion is the rising edge's arrival midway between its early and late derated times, as the port
# budgets count it. Every sink is clocked on the rising edge, so one without that arrival fails.
set insertion {}
set failed {}
set lost {}
dict for {name sink} $sinks {
  lassign $sink pin kind
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend lost "$name ([llength $clocks] clocks)"
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    lappend lost "$name (no rising arrival of $clock)"
    continue
  }
  dict lappend insertion $clock [list $name [expr {($early + $late) / 2.0}] $kind]
}
puts "sinks: [dict size $sinks] flop and SRAM clock pins, [llength $lost] without an arrival"
foreach entry [lrange $lost 0 19] {
  puts "  no arrival: $entry"
}
if {[llength $lost]} {
  lappend failed "[llength $lost] sinks without an arrival"
}
foreach clock $limited {
  if {![dict exists $insertion $clock]} {
    lappend failed "no sink of $clock"
  }
}

# TILE CLOCK PINS
foreach tile $tile_names {
  with_output_to_variable text { report_arrival -digits 3 [get_pins $tile/clk] }
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    puts [format "tile pin: %s/clk at %.1f ps" $tile [expr {($early + $late) / 2.0}]]
  } else {
    puts "tile pin: $tile/clk has no arrival of clk"
  }
}

# INSERTION AND SKEW
if {$judged} {
  puts "limits: insertion $insertion_limit ps and skew $skew_limit ps for $limited, at this corner"
} else {
  puts "limits: insertion $insertion_limit ps and skew $skew_limit ps apply at the slow corner; this corner is for information"
}
dict for {clock entries} $insertion {
  set ranked [lsort -real -decreasing -index 1 $entries]
  lassign [lindex $ranked 0] latest maximum
  lassign [lindex $ranked end] earliest minimum
  set skew [expr {$maximum - $minimum}]
  puts [format "%s %s: %d sinks, insertion max %.1f ps, min %.1f ps, skew %.1f ps" \
    $clock $corner [llength $entries] $maximum $minimum $skew]
  set levels {}
  foreach entry $entries {
    dict lappend levels [lindex $entry 2] [lindex $entry 1]
  }
  foreach {kind label} {top "top flops" tile "tile flops" sram "SRAM pins"} {
    if {![dict exists $levels $kind]} continue
    set times [dict get $levels $kind]
    puts [format "  %-10s %6d, max %.1f ps, min %.1f ps" $label [llength $times] [tcl::mathfunc::max {*}$times] \
      [tcl::mathfunc::min {*}$times]]
  }
  foreach entry [lrange $ranked 0 4] {
    puts [format "  latest   %8.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
  }
  foreach entry [lreverse [lrange $ranked end-4 end]] {
    puts [format "  earliest %8.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
  }
  if {$judged && $clock in $limited} {
    if {$maximum > $insertion_limit} {
      lappend failed [format "%s insertion %.1f ps over %s ps" $clock $maximum $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend failed [format "%s skew %.1f ps over %s ps" $clock $skew $skew_limit]
    }
  }
}

if {[llength $failed]} {
  puts "FAIL clock insertion $corner: [join $failed {, }]"
  exit 1
}
if {$judged} {
  puts "PASS clock insertion $corner"
} else {
  puts "PASS clock insertion $corner: every sink has an arrival, limits not judged at this corner"
}
