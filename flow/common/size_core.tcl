# Core size from the netlist

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Sum the cell area that placement will see, each flop as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if { $twin ne "" } {
    set master [$db findMaster $twin]
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $micron / $micron }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# Keep the plan's width and grow the height until the cells fill the free area
# to the target; a netlist too small for that keeps the least height and narrows
set site_width 0.054
set row_height 0.27
set margin 1.08
set utilization [expr { $::env(CORE_UTILIZATION) / 100.0 }]
set core_area [expr { $cell_area / $utilization + $macro_area }]
set core_width [expr { floor(($die_width - 2 * $margin) / $site_width) * $site_width }]
set core_height [expr { ceil($core_area / $core_width / $row_height) * $row_height }]
if { $core_height < $min_core_height } {
  set core_height [expr { ceil($min_core_height / $row_height) * $row_height }]
  set core_width [expr { ceil($core_area / $core_height / $site_width) * $site_width }]
  set core_width [expr { max($core_width, ceil($min_core_width / $site_width) * $site_width) }]
}

set die_x [expr { $core_width + 2 * $margin }]
set die_y [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_x $die_y]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
unset ::env(CORE_UTILIZATION)

puts [format "Core sizing: cells %.1f um2 (scan flops counted), macros %.1f um2, target %.0f%%" \
        $cell_area $macro_area [expr { $utilization * 100 }]]
puts "Core sizing: die $::env(DIE_AREA), core $::env(CORE_AREA)"
