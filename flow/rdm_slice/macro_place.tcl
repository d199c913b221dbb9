# Slice SRAM placement

source [file join [file dirname [info script]] .. common sram_columns.tcl]

# Put word slot s of bank group g in column s, row g
#
# Each logic region between two facing columns then serves two word slots of
# every group, which is all that its share of the bank crossbar reaches.
set banks [instances_by_index fakeram_256x64]
if { [llength $banks] != 16 } {
  error "expected 16 SRAMs, found [llength $banks]"
}
set index 0
foreach bank $banks {
  place_sram $bank [expr { $index % 4 }] [expr { $index / 4 }]
  incr index
}
