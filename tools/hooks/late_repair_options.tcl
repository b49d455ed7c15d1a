# Setup repair after placement works on a few failing paths at a time (the router's -few_cells). After
# the tree, on global routes and in the ECO the misses are a few picoseconds on tens of ends, and the
# router's full repair then sized and buffered every near-critical path: on the restitched layout the
# route stage added 2,823 setup cells from -6.6 ps on 18 ends, and the ECO 2,385 from -7.7 ps on 37.
set late_repair_options {-few_cells}
