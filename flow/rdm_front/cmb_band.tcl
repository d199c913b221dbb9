# Combine stream registers at the pins

source [file join [file dirname [info script]] .. common place_regions.tcl]
source [file join [file dirname [info script]] cmb_registers.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the span of the combine stream's pins
lassign [combine_registers] ports registers
set west_edge [$core xMax]
set east_edge [$core xMin]
foreach bterm $ports {
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set west_edge [expr { min($west_edge, [$pin xMin]) }]
  set east_edge [expr { max($east_edge, [$pin xMax]) }]
}

# Hold the registers in rows along those pins through global placement
#
# Left free, many of them stand beside the reader over 100 um north of their
# pins, and the wire to the port buffer misses the output budget under the
# 16 fF load. The band is set once the pins are placed, so that the pins keep
# their places.
set top [hold_sized cmb_registers $registers $west_edge $east_edge [$core yMin] ""]
puts [format "Combine band: %d registers, x %.2f to %.2f um, up to y %.2f um" [llength $registers] \
        [expr { double($west_edge) / $micron }] [expr { double($east_edge) / $micron }] [expr { double($top) / $micron }]]
