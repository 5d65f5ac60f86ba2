# CLOCK TRUNK RULE
# The trunk, feeds and taps take four times the width and twice the spacing on M5 to M7, where they run. Most of
# a feed's delay is its wire charged through the inverters and the wire's own resistance, and at four times the
# width the climb to row 3 took some 50 ps less than at twice the width in a placement estimate.
create_ndr -name clock_trunk -width {M1:M4 *1 M5:M7 *4 M8:M9 *1} -spacing {M1:M4 *1 M5:M7 *2 M8:M9 *1}
foreach net [get_nets {clk_trunk_* clk_feed_* clk_tap_* clk_fabric_feed}] {
  assign_ndr -ndr clock_trunk -net [get_full_name $net]
}

# CLOCK LAYERS
# Clock nets between clock buffers route on M5 to M7, where the wire has about half the resistance of M2 and M3.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)
