# The tree builder bounds skew and register clock slew only when told to, and
# spends skew on timing otherwise.
lappend clock_tree_options -max_skew $clock_skew_limit -max_sink_slew $clock_sink_slew

# The builder and the repairs of the stage estimate wires by the kit's
# extraction rules. The clock values of set_wire_rc overstated the routed clock
# wire delay by a third, more on some branches than on others, so a tree that
# was balanced on them came apart once it was routed.
set_extraction_rules_file $extraction_rules
