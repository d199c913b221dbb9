# Partition pins on the south edge

set block [ord::get_db_block]

# Put every signal port on the south edge, each bus together in bit order
set ports {}
set buses [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  lappend ports $name
  if { [regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit] } {
    dict lappend buses $bus [list $bit $name]
  }
}
set_io_pin_constraint -region bottom:* -pin_names $ports

dict for {bus bits} $buses {
  set names [lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
  set_io_pin_constraint -group -order -pin_names $names
}
puts "South edge: [llength $ports] ports, [dict size $buses] buses"
