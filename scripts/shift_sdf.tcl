source scripts/load_level.tcl

# Delays of the level at the corner, with its routed parasitics, for the
# gate-level shift runs. The constraints' OCV derates are taken off, so the
# file holds nominal delays of the corner.
foreach side {-early -late} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate $side $kind 1.0
  }
}
write_sdf -divider . -digits 4 -no_timestamp -no_version $::env(SDF)
puts "SDF $::env(SDF)"
