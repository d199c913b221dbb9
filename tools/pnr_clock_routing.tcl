# Clock nets inside the tree routed first and kept short, with laypnr
#
# On the front the global route took a net from the tree's root buffer to
# three branch buffers round the congested M5 and M6 over the middle SRAM
# columns: 430.7 um of wire for a 122.6 um box. The branch buffer at its far
# end read 376.8 ps of slew in sign-off (limit 320 ps), and a larger driver,
# which the clock slew guard gives it on the routed wires, took off only
# 15 ps. laypnr's set_net_routing -max_length routes such nets first and
# has them give way last.
#
# Each clock net whose sinks are all tree cells (buffers, inverters, clock
# gates) gets a length limit of CLOCK_ROUTE_FACTOR (1.5) times its box's half
# perimeter plus CLOCK_ROUTE_SLACK (10 um). Leaf nets, which end at registers
# inside a 30 um cluster, keep the router's own choice.

set cr_factor [expr { [info exists ::env(CLOCK_ROUTE_FACTOR)] ? $::env(CLOCK_ROUTE_FACTOR) : 1.5 }]
set cr_slack [expr { [info exists ::env(CLOCK_ROUTE_SLACK)] ? $::env(CLOCK_ROUTE_SLACK) : 10.0 }]
set cr_count 0
set cr_longest 0.0

foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }

  # Keep to nets that end only at tree cells
  set inner 1
  set sinks 0
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] } {
      incr sinks
      if { ![regexp {^(BUF|CKBUF|ICG|INV|CKINV)} [$master getName]] } {
        set inner 0
        break
      }
    }
    set box [$iterm getBBox]
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
  }
  if { !$inner || $sinks == 0 || [llength [$net getBTerms]] > 0 } {
    continue
  }

  # Limit its length from its box
  set half [expr { ($x1 - $x0 + $y1 - $y0) / 1000.0 }]
  set limit [expr { $cr_factor * $half + $cr_slack }]
  set_net_routing -max_length $limit [get_nets [$net getName]]
  incr cr_count
  set cr_longest [expr { max($cr_longest, $limit) }]
}
puts [format "Clock routing: %d nets inside the tree limited to %.1f x their box plus %.0f um (longest limit %.1f um)" \
        $cr_count $cr_factor $cr_slack $cr_longest]
