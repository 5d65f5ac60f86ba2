proc timing_stop {reason} {
  puts "FAIL $reason"
  exit 1
}

foreach name {TIMING_LIBS TIMING_DB TIMING_SPEF TIMING_SDC TIMING_LEVEL TIMING_MODE TIMING_CORNER} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    timing_stop "input: $name is not set"
  }
}
foreach file [concat $::env(TIMING_LIBS) [list $::env(TIMING_DB) $::env(TIMING_SPEF) $::env(TIMING_SDC)]] {
  if {![file isfile $file]} {
    timing_stop "input: no file $file"
  }
}
set session "$::env(TIMING_LEVEL) $::env(TIMING_MODE) $::env(TIMING_CORNER)"

# DESIGN
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
if {[catch {read_spef $::env(TIMING_SPEF)} message]} {
  timing_stop "parasitics: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(TIMING_SDC)} message]} {
  timing_stop "constraints: $message"
}
set_propagated_clock [all_clocks]
puts "session: $session, [llength $::env(TIMING_LIBS)] Liberty files, constraints $::env(TIMING_SDC)"

# SLACK
# Both checks are reported at every corner. Setup counts against the target at the slow corner only.
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set violations [sta::endpoint_violation_count $side]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    timing_stop "$check: no constrained endpoint"
  }
  puts [format "%s %s: worst %.2f ps, total %.2f ps, %d violating endpoints" $check $session $worst $total $violations]
}

# WORST PATHS
foreach {check side} {setup max hold min} {
  puts "\n$check: worst ends of each path group"
  report_checks -path_delay $side -group_path_count 10 -format end -digits 2
  puts "\n$check: worst path of each path group"
  report_checks -path_delay $side -group_path_count 1 -fields {slew cap fanout} -digits 2
}
puts "DONE timing $session"
