# The tree builder spends skew on timing unless a bound holds it.
set tree_options {-max_skew 50 -max_slew 45}
