# Place-and-route tool options

# Bound the skew of laypnr's tree builder, which spends skew on timing unless
# -max_skew limits it
set cts_tool_options [list -max_skew $cts_max_skew]
