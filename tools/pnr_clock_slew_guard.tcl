# Clock slew guard on the routed wires, with laypnr
#
# Timing repair on the routed wires leaves clock nets alone, and reads most
# wires quickly. On one front layout a clock net from a west buffer to an east
# one had been routed round the congested M6 over the middle SRAM pair (426 um
# for a 98 um span); the flow read its far pin at 318.7 ps, under the 320 ps
# limit, and sign-off at 326.8 ps (runs/scan-chain-order.rst).
#
# Here the clock pins are read on wires extracted for timing, and the driver
# of each clock net whose slowest pin passes CLOCK_SLEW_GUARD (ps, 300 by
# default: 6% under the limit, above the 2 to 3% by which sign-off read that
# pin worse than the flow) grows one size in the tree's buffer list; the edited
# cells are then placed and their nets routed again, before the routed timing
# repair, which then repairs any timing that the change moved.

set csg_limit [expr { [info exists ::env(CLOCK_SLEW_GUARD)] ? $::env(CLOCK_SLEW_GUARD) : 300.0 }]
set csg_grow {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Clock nets over the guard: net name, driver and slowest pin's slew
proc csg_over { limit } {
  set over {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^(BUF|CKBUF|ICG|INV|CKINV)} [[$inst getMaster] getName]] } {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set output $iterm
      }
    }
    if { $output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"
         && ![get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] is_clock] } {
      continue
    }
    set net [$output getNet]
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if { $slew > $worst } {
        set worst $slew
      }
    }
    if { $worst > $limit } {
      lappend over [list [$net getName] $inst $worst]
    }
  }
  return $over
}

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set csg_nets [csg_over $csg_limit]
if { [llength $csg_nets] == 0 } {
  puts [format "Clock slew guard: no clock net over %.0f ps" $csg_limit]
} else {
  follow_edits
  foreach entry $csg_nets {
    lassign $entry net inst slew
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $csg_grow $master]
    if { $index < 0 || $index == [llength $csg_grow] - 1 || [$inst isDoNotTouch] } {
      puts [format "Clock slew guard: %s reads %.1f ps, its driver %s (%s) is left as it is" \
              $net $slew [$inst getName] $master]
      continue
    }
    set larger [lindex $csg_grow [expr { $index + 1 }]]
    replace_cell [$inst getName] $larger
    puts [format "Clock slew guard: %s reads %.1f ps, its driver %s grows from %s to %s" \
            $net $slew [$inst getName] $master $larger]
  }
  set result [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]
  puts "Clock slew guard: edits placed and routed, $result"
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  foreach entry [csg_over $csg_limit] {
    puts [format "Clock slew guard: %s still reads %.1f ps" [lindex $entry 0] [lindex $entry 2]]
  }
}
