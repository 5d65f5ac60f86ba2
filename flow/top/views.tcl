set required {VIEWS_LIBS VIEWS_DB VIEWS_CORNER}
if {![info exists ::env(VIEWS_SPEF_IN)]} {
  lappend required VIEWS_RULES VIEWS_SPEF
}
foreach name $required {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "views: $name is not set"
    exit 1
  }
}
set corner $::env(VIEWS_CORNER)

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

# PARASITICS
# The kit's extraction rules hold one process corner, so every corner's file comes from the same model. Each is
# still extracted in its own session from the routed database, and timed from what was written. The hand-off
# gives a SPEF of its own instead (VIEWS_SPEF_IN), which is read as it stands.
if {[info exists ::env(VIEWS_SPEF_IN)]} {
  read_spef $::env(VIEWS_SPEF_IN)
  puts "views: $corner parasitics read from $::env(VIEWS_SPEF_IN)"
} else {
  extract_parasitics -ext_model_file $::env(VIEWS_RULES)
  write_spef $::env(VIEWS_SPEF)
  read_spef $::env(VIEWS_SPEF)
  puts "views: $corner parasitics written to $::env(VIEWS_SPEF)"
}

# CONSTRAINTS
# The layout's constraints leave scan_en and test_mode free, so the model holds the arcs of both modes. A driving
# cell on the clock port would be counted into every arc of the model, so set_driving_cell is made a no-op.
if {[info exists ::env(VIEWS_SDC)]} {
  set ::clock_tree_built 1
  rename set_driving_cell ignored_set_driving_cell
  proc set_driving_cell {args} {}
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  puts [format "views: %s worst setup slack %.1f ps, hold %.1f ps" $corner [sta::worst_slack -max] \
    [sta::worst_slack -min]]
}

# TIMING MODEL
if {[info exists ::env(VIEWS_LIB)]} {
  write_timing_model -library_name sicklebill_$corner -cell_name sicklebill $::env(VIEWS_LIB)
  puts "views: $corner timing model written to $::env(VIEWS_LIB)"
}

# ABSTRACT
# Every layer through M7 is blocked over the whole block. M8 and M9 hold only the grid, which becomes the supply
# pins: the M8 straps join the M9 pins, and the grid's own M8 and M9 shapes and the vias to them are taken out of
# this session's copy of the database, so that the abstract blocks neither layer. The database is not written.
if {[info exists ::env(VIEWS_LEF)]} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set upper [list [$tech findLayer M8] [$tech findLayer M9]]
  foreach name {VDD VSS} {
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    set straps 0
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          if {[$via getTopLayer] in $upper} {
            odb::dbSBox_destroy $box
          }
          continue
        }
        set layer [$box getTechLayer]
        if {$layer ni $upper} continue
        if {[$layer getName] eq "M8"} {
          odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          incr straps
        }
        odb::dbSBox_destroy $box
      }
    }
    puts "views: $name takes $straps M8 straps into its pin"
  }
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
  puts "views: abstract written to $::env(VIEWS_LEF)"
}
