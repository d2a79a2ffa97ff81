# The laypnr tree builder spends skew on timing unless -max_skew bounds it.
set cts_tool_args [list -max_skew $clock_max_skew]
