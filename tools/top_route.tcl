# Global route hook of the top: the layout's own rules, then the router's length rule for the clock feeds.
source [file join [file dirname [info script]] .. flow top route_ndr.tcl]

# The feeds' inverters stand at equal steps along each feed's path, but a lower part's feed turns back inside
# one of its segments, which is then shorter, so its tap arrived early by up to 60 ps. set_net_routing makes
# every segment as long as the longest, on the trunk's layers.
set_net_routing -layers M5-M7 -match_length 2 [get_nets clk_feed_*]
