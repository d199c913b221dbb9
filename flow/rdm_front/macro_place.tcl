# Front SRAM placement

source [file join [file dirname [info script]] .. common sram_columns.tcl]

# Put ping-pong buffer 0 in the west half and buffer 1 in the east half
#
# Banks 0 to 3 of a buffer fill its outer column and banks 4 to 7 its inner
# one, so that the writer and reader of each buffer sit in the logic region
# between them.
set banks [instances_by_index fakeram_256x64]
if { [llength $banks] != 16 } {
  error "expected 16 SRAMs, found [llength $banks]"
}
set index 0
foreach bank $banks {
  place_sram $bank [expr { $index / 4 }] [expr { $index % 4 }]
  incr index
}
