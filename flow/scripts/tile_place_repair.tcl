# PORT BUFFERS
# Timing repair once removed the input buffer of rt_ready, which left the port on a logic gate. The buffers that
# placement put on the ports stay.
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend port_buffers [$inst getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]
puts "Port buffers: [llength $port_buffers] kept from repair."

# TIMING REPAIR
# Setup is repaired at placement against the slow corner. Hold waits for the clock tree. The flow's detailed
# placement step does not bar cells, so the list is given again before the repair.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 1 > $reports/3_tile_slack.rpt
report_tns -digits 1 >> $reports/3_tile_slack.rpt
report_worst_slack -min -digits 1 >> $reports/3_tile_slack.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/3_tile_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/3_tile_paths.rpt
report_design_area > $reports/3_tile_area.rpt
report_cell_usage -verbose > $reports/3_tile_cells.rpt

write_def $::env(RESULTS_DIR)/3_place.def
