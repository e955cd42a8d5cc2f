# the router's per-net layer range holds clock nets above the leaves to the clock rule's
# layers, also where their pins share a gcell and global route gives them no guide
set_net_routing -layers $::clock_layers [lmap net [clock_upper_nets] {$net getName}]
