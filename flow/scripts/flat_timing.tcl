source [file join [file dirname [info script]] flat_read.tcl]

# CLOCKS
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    lappend unclocked [get_full_name $pin]
  }
}
puts "clocks: [llength [all_registers -clock_pins]] register clock pins, [llength $unclocked] without a clock"
foreach name [lrange $unclocked 0 9] {
  puts "  no clock: $name"
}
if {[info commands mean_clock_arrival] ne ""} {
  foreach clock [all_clocks] {
    puts [format "clocks: %s port budgets count from a mean register arrival of %.1f ps" [get_name $clock] \
      [mean_clock_arrival [get_name $clock]]]
  }
}

# SLACK
# Setup is judged at the slow corner, hold at both.
proc slack_figures {check side} {
  global mode corner
  with_output_to_variable worst { report_worst_slack -$side -digits 2 }
  with_output_to_variable total { report_tns -$side -digits 2 }
  set violations [sta::endpoint_violation_count $side]
  if {![regexp "worst slack $side (\\S+)" $worst -> wns] || ![string is double -strict $wns]
      || ![regexp "tns $side (\\S+)" $total -> tns] || ![string is double -strict $tns]
      || ![string is integer -strict $violations]} {
    puts "FAIL $check: slack reports not understood: [string trim $worst] / [string trim $total] / $violations"
    return 0
  }
  if {abs($wns) > 1e6} {
    puts "FAIL $check: no constrained endpoint (worst slack $wns)"
    return 0
  }
  if {($wns < 0) != ($violations > 0)} {
    puts "FAIL $check: worst slack $wns ps and $violations violating endpoints disagree"
    return 0
  }
  puts [format "%s %s %s: worst %.2f ps, total %.2f ps, %d violating endpoints" $check $mode $corner $wns $tns $violations]
  return [expr {$violations == 0}]
}

set checks {hold min}
if {$corner eq "slow"} {
  set checks {setup max hold min}
}
set failed {}
foreach {check side} $checks {
  if {![slack_figures $check $side]} {
    lappend failed $check
  }
}
if {[llength $unclocked]} {
  lappend failed "[llength $unclocked] unclocked registers"
}

# WORST PATHS
foreach {check side} $checks {
  puts "\n$check: worst ends of each path group"
  report_checks -path_delay $side -group_path_count 10 -format end -digits 2
  puts "\n$check: worst path of each path group"
  report_checks -path_delay $side -group_path_count 1 -fields {slew cap fanout} -digits 2
}

if {[llength $failed]} {
  puts "FAIL flat timing $mode $corner: [join $failed {, }]"
  exit 1
}
puts "PASS flat timing $mode $corner"
