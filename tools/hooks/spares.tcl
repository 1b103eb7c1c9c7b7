# Spare inputs stay on met1 to their tie cell, so a metal-only change can cut them there.
set_net_routing -layers met1 [get_nets spare_*_low]
