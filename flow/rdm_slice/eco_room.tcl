# Room beside the sum stage

# Pad the sum stage's cells by one site on each side
#
# The sum stage is the fan-in of the sum register, back to the registers that
# feed it. The padding leaves free sites among its cells for the later change
# to its saturation, which adds about 160 cells there.
set block [ord::get_db_block]
set front {}
foreach inst [$block getInsts] {
  if { [string match {u_accum.sum_q*} [$inst getName]] } {
    lappend front [[$inst findITerm D] getNet]
  }
}
set cone [dict create]
for { set depth 0 } { $depth < 16 && [llength $front] > 0 } { incr depth } {
  set next {}
  foreach net $front {
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { ![$iterm isOutputSignal] || [$master isSequential] || [$master isBlock] \
             || [dict exists $cone [$inst getName]] } {
        continue
      }
      dict set cone [$inst getName] 1
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          lappend next [$input getNet]
        }
      }
    }
  }
  set front $next
}
set_placement_padding -instances [get_cells [dict keys $cone]] -left 1 -right 1
puts "Sum stage room: [dict size $cone] cells padded by one site on each side"
