# The router's tree repair, right after the tree is built, evens out the gated branches against the rest:
# the builder takes a clock gate's pin as a leaf, so small gated groups come a gate and a buffer late.
# With -no_timing the skew bound alone judges its rounds; judged by worst slack (its default) it leaves
# a wider spread.
repair_clock_tree -max_skew 50 -no_timing
