# The router's tree repair, right after the tree is built, evens out the gated branches against the rest:
# the builder takes a clock gate's pin as a leaf, so the small pair-channel groups came a gate and a
# buffer late. With -no_timing the skew bound alone judges its rounds; judged by worst slack (its
# default), the core_clk registers spread over 52.6 ps on placement estimates against 46.5 ps.
repair_clock_tree -max_skew 50 -no_timing
