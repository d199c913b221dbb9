# SRAM columns in the north of a partition

# Return the instances of a master, ordered by the numbers in their names
proc instances_by_index { master_name } {
  set keyed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $master_name } {
      continue
    }
    set numbers [regexp -all -inline {[0-9]+} [$inst getName]]
    lappend keyed [list [join [lmap n $numbers { format %06d $n }] .] $inst]
  }
  return [lmap pair [lsort -index 0 $keyed] { lindex $pair 1 }]
}

# Place one SRAM in a column (0 to 3, west to east) and a row (0 at the north)
#
# The outer columns sit on the core edges and the middle two stand back to back
# at the centre. Columns 0 and 2 are mirrored so that every pin edge faces a
# logic region. Stacked macros keep at least one row apart, since abutted ones
# break the M4 spacing between their supply stripes. The gap is one row rounded
# up to 0.288 um, six M4 pitches, and every corner lies on the 0.048 um grid,
# so that the M4 pins of every macro in a stack fall on M4 and M5 tracks.
proc place_sram { inst column row } {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_lx [expr { [$core xMin] / double($micron) }]
  set core_ux [expr { [$core xMax] / double($micron) }]
  set core_uy [expr { [$core yMax] / double($micron) }]
  set master [$inst getMaster]
  set width [expr { [$master getWidth] / double($micron) }]
  set height [expr { [$master getHeight] / double($micron) }]
  set grid 0.048
  set row_gap 0.288
  set back_gap 0.54
  set centre [expr { ($core_lx + $core_ux) / 2.0 }]

  set x [lindex [list [expr { ceil($core_lx / $grid) * $grid }] \
                   [expr { floor(($centre - $back_gap / 2 - $width) / $grid) * $grid }] \
                   [expr { ceil(($centre + $back_gap / 2) / $grid) * $grid }] \
                   [expr { floor(($core_ux - $width) / $grid) * $grid }]] $column]
  set top [expr { floor(($core_uy - $height) / $grid) * $grid }]
  set y [expr { $top - $row * ($height + $row_gap) }]
  set orient [lindex {MY R0 MY R0} $column]

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
}
