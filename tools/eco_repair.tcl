# Timing repair of the changed layout with laypnr

# Repair on extracted parasitics only what the change has broken
#
# Setup is repaired to the flow's 10 ps margin. Hold is repaired only where the
# change makes a miss deeper than 0.5 ps or deepens one of the base's by more
# than that (the extraction prices a sample of the nets afresh each time), as
# the flow's quick extraction reads a few ps of hold misses on the base's input
# paths that sign-off does not (the base top signs off at about +11 ps), and
# laypnr pads every such endpoint of the whole level (938 buffers at the top).
# Slew and load repair is left out, since each round at the top adds about 65
# buffers against the 400 allowed.
set hold_new {}
dict for { endpoint slack } [hold_misses 0] {
  set base_slack 1.0
  if { [dict exists $::eco_hold_before $endpoint] } {
    set base_slack [dict get $::eco_hold_before $endpoint]
  }
  if { $slack < min(0.0, $base_slack) - 0.5 } {
    lappend hold_new $endpoint
    puts [format "eco: hold %s %.1f ps, base %.1f ps" $endpoint $slack $base_slack]
  }
}
puts "eco: hold misses made or deepened by the change [llength $hold_new]"
set hold_args [expr { [llength $hold_new] > 0 ? {-hold_margin 0} : {-skip_hold} }]
repair_routed_timing -setup_margin 10 {*}$hold_args -skip_design -extract_args [list -ext_model_file $::env(ECO_RCX)]
