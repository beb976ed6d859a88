# Tree builder options
# The builder spends skew on data paths unless a limit bounds it.
set ::cts_tool_options [list -max_skew $::cts_max_skew]
