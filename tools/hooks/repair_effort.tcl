# Once it took the target for out of reach, the repair on global routes stopped at -54 ps. Closing the
# reachable ends at high effort took the same database to -5 ps.
set_opt_config -close_reachable 1
set_effort high
