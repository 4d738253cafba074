# Repair keeps the synchronous reset gates, so the equivalence check can
# take them as written.
set_opt_config -keep_reset_gates 1

# No net is buffered against crosstalk, which sign-off does not judge. At
# the top these cures put about 7,000 buffers on nets into and over the
# partitions.
set_signoff_parts -noise_cures 0

# Slack beyond the repair targets goes to area and power, not to more speed.
set_opt_config -spend_slack 1

# The tree builder takes a slew limit for register clock pins of its own.
if {[info exists ::cts_sink_slew]} {
  set ::cts_tool_options [list -max_sink_slew $::cts_sink_slew]
}
