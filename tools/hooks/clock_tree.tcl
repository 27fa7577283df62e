# Clock tree limits

# Bound the tree's skew and the slew at its sinks with the layout tool's own
# options, and build it of buffers alone. Without a bound the tree builder
# spends skew on timing.
append ::env(CTS_ARGS) " -max_skew $::env(CTS_SKEW_LIMIT) -max_sink_slew $::env(CTS_SINK_SLEW_LIMIT) -no_inverters"
puts "clock tree limits: $::env(CTS_ARGS)"
