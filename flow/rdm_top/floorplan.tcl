# Top outline

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Find the partitions, the front first and then the slices in index order
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set index [lindex [regexp -all -inline {[0-9]+} [$inst getName]] end]
    set order [expr { [[$inst getMaster] getName] eq "rdm_front" ? -1 : $index }]
    lappend partitions [list $order $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] { lindex $entry 1 }]

# Size the core around one row of partitions over the spine strip
#
# The west column holds the register file and the west-edge port registers, and
# the strip below the row holds the wide port registers, the dispatcher, the
# drain scheduler and the registered bus taps.
set west_column 50.0
set spine 65.0
set channel 10.0
set east_room 10.0
set north_room 9.0
set margin 1.08
set row_width [expr { $channel * ([llength $partitions] - 1) }]
set row_height 0.0
foreach inst $partitions {
  set master [$inst getMaster]
  set row_width [expr { $row_width + [$master getWidth] / double($micron) }]
  set row_height [expr { max($row_height, [$master getHeight] / double($micron)) }]
}
set core_height [expr { ceil(($spine + $row_height + $north_room) / 0.27) * 0.27 }]

# Widen the die to the outline's aspect ratio, fixed at RTL freeze
#
# The row needs less than 2.5 times the height, so the rest goes to the east edge.
set aspect 2.5
set row_core_width [expr { $west_column + $row_width + $east_room }]
set aspect_core_width [expr { $aspect * ($core_height + 2 * $margin) - 2 * $margin }]
set core_width [expr { ceil(max($row_core_width, $aspect_core_width) / 0.054) * 0.054 }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr { $core_width + 2 * $margin }] [expr { $core_height + 2 * $margin }]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
puts "Top sizing: [llength $partitions] partitions in a row of [format %.1f $row_width] um"
puts "Top sizing: die $::env(DIE_AREA), core $::env(CORE_AREA)"
