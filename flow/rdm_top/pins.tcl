# Top pins

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Read the south edge's pin order
set order {}
set file [open [file join [file dirname [info script]] pin_order.cfg]]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if { $line ne "" && ![string match "#*" $line] } {
    lappend order $line
  }
}
close $file

# Spread the wide interfaces evenly under the partitions in that order
#
# The demapper LLRs then enter under the front, and the decoder, HARQ load and
# writeback buses follow eastward under the slices that use them most.
set west [expr { 1e9 }]
set east 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set west [expr { min($west, [[$inst getBBox] xMin]) }]
    set east [expr { max($east, [[$inst getBBox] xMax]) }]
  }
}
set step [expr { ($east - $west) / double([llength $order]) / $micron }]
set index 0
foreach name $order {
  if { [$block findBTerm $name] eq "NULL" } {
    error "pin order names $name, which the netlist lacks"
  }
  set x [expr { $west / double($micron) + ($index + 0.5) * $step }]
  place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
  incr index
}

# Put every other signal port on the west edge
set others {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $order } {
    lappend others [$bterm getName]
  }
}
set_io_pin_constraint -region left:* -pin_names $others
puts "Top pins: [llength $order] on the south edge at [format %.3f $step] um, [llength $others] on the west edge"
