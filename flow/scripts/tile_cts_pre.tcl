# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which clocked the SRAMs well before the flops around them, so
# their clock pins leave the clock net until the register tree is built. Hooks run inside a procedure of the flow,
# so the list is global.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::tile_macro_clocks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::tile_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName]]
  }
}
foreach entry $::tile_macro_clocks {
  lassign $entry name pin
  [[$block findInst $name] findITerm $pin] disconnect
}
puts "Clock tree: [llength $::tile_macro_clocks] macro clock pins held off the tree."

# CLOCK GATES
# The RTL instantiates every clock gate as the regular-threshold ICGx1, to which the tree builder gives a single
# buffer to drive, and nine in ten flops are gated. The gates take the SLVT cell of the same size and function,
# which cut the tree's latest flop from 252 to 232 ps at the slow corner before repair (T-C1). A larger gate cut
# it further (ICGx5, 220 ps), but the simulation models stand in for ICGx1 alone.
set gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "Clock tree: $swapped clock gates on ICGx1_ASAP7_75t_SL."

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M4 and M5 (19 to 20 ohm/um).
set_wire_rc -clock -layer M5

# TREE BUFFERS
# Built from regular-threshold buffers, the tree took 323 to 358 ps at the slow corner, against the tile's 250 ps
# share of the insertion limit; from SLVT buffers it took 238 to 269 ps.
set_cts_config -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL \
  BUFx24_ASAP7_75t_SL}
