# Slice database with one fault of each physical kind

read_db $::env(BREAK_ODB)
set block [ord::get_db_block]

# Turn one SRAM on its side
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    puts "break: [$inst getName] turned to R90"
    break
  }
}

# Take the wires off the net of the dec_grant pin
set net [[$block findBTerm dec_grant] getNet]
odb::dbWire_destroy [$net getWire]
puts "break: wires of [$net getName] removed"

# Cut the VDD pin of the first scan flop off its supply
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    puts "break: [$inst getName]/VDD disconnected"
    break
  }
}

write_db $::env(BREAK_OUT)
