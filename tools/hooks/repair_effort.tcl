# The repair on global routes gives up on every end once it takes the target for out of reach; closing the
# reachable ends at high effort keeps it working on those it can mend.
set_opt_config -close_reachable 1
set_effort high
