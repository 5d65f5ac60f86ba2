# Global route hook of the top: the layout's own rules, then the router's length rule for the clock feeds.
source [file join [file dirname [info script]] .. flow top route_ndr.tcl]

# The rows' feed inverters stand at equal steps along each feed's path, but a lower row's feed turns back inside
# one of its segments, which is then shorter, so its tap arrived early by up to 60 ps. set_net_routing makes
# every such segment as long as the longest, on the trunk's layers. The base strip's feed turns at an inverter and
# its segments differ in length by design, so it keeps the layers alone.
set_net_routing -layers M5-M7 -match_length 2 [get_nets clk_feed_row*]
set_net_routing -layers M5-M7 [get_nets clk_feed_base_*]
