# The laypnr tree builder spends skew on timing unless -max_skew bounds it.
lappend cts_tool_args -max_skew $clock_max_skew
