# Top partition placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Place the front and then the slices west to east, 10 um apart, on the spine
#
# Positions snap to 1.728 um in x and 8.64 um in y, which the site and every
# routing pitch divide, so that the partitions' tracks and pins fall on the top's.
set west_column 50.0
set spine 65.0
set channel 10.0
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set index [lindex [regexp -all -inline {[0-9]+} [$inst getName]] end]
    set order [expr { [[$inst getMaster] getName] eq "rdm_front" ? -1 : $index }]
    lappend partitions [list $order $inst]
  }
}
set x [expr { [$core xMin] / double($micron) + $west_column }]
set y [expr { ceil(([$core yMin] / double($micron) + $spine) / 8.64) * 8.64 }]
foreach entry [lsort -integer -index 0 $partitions] {
  set inst [lindex $entry 1]
  set x [expr { ceil($x / 1.728) * 1.728 }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus LOCKED
  puts [format "Partition %s at %.3f %.3f" [$inst getName] $x $y]
  set x [expr { $x + [[$inst getMaster] getWidth] / double($micron) + $channel }]
}
