# Setup repair after placement works on a few failing paths at a time (the router's -few_cells). After
# the tree, on global routes and in the ECO the misses are a few picoseconds on tens of ends, and the
# router's full repair would size and buffer every near-critical path for them.
set late_repair_options {-few_cells}
