# Clock tree build

# The router's tree builder spends skew on timing unless a bound is given
clock_tree_synthesis {*}$clock_tree_options -max_skew $clock_max_skew -max_sink_slew $clock_max_slew
