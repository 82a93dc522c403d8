# The tree builder bounds skew and register clock slew only when told to, and
# spends skew on timing otherwise.
lappend clock_tree_options -max_skew $clock_skew_limit -max_sink_slew $clock_sink_slew
