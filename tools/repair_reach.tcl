# Repair of the ends within reach
# Where the worst end misses by more than the router's repair closes at higher prices, it would stop
# there and leave the other failing ends as they are. With this, the repair works on the ends within
# reach as well. Sourced before the top's timing repairs behind the clock tree and at global routing.
# set_opt_config -close_reachable is the router's own option.
set_opt_config -close_reachable 1
