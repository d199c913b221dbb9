# Scan chain order behind the clock tree
#
# The chains are first stitched by location after global placement, before the
# tree exists, so that consecutive flops often hang from different leaves and
# clock gates whose paths part near the root. At FF the derates on those
# unshared clock paths, the skew and the hold uncertainty then exceed the short
# path from one flop's QN to the next flop's SI on many links, and hold repair
# pads them.
#
# Once the tree is built, and before any timing repair, each clock's flops are
# put in the order of a walk down its tree: every subtree is taken whole, so
# that consecutive flops share the clock path down to the lowest cell that they
# can share, the flops of one leaf net follow one another, and the chain leaves
# a leaf, a buffer's subtree or a clock gate's subtree only once. Within each
# subtree the walk takes next the part (a leaf's own flops or a subtree below)
# whose nearest flop lies closest to the chain's last flop, with 2 um of cost
# for each ps by which that flop is clocked more than 5 ps later than the last
# one, so that where the distances leave a choice the chain crosses from the
# later-clocked flop to the earlier-clocked one. Within a leaf the flops follow
# a nearest-neighbour path improved by 2-opt. The walk starts at the chain's
# scan_in pin.
#
# Where a level's gated groups interleave, so that taking each subtree whole
# would lengthen the chains by more than the routing can spare, the level sets
# SCAN_ORDER_TILE: the chain's flops are then cut into square tiles of that
# edge in um, taken in rows like a snake, and the walk takes each tile's flops
# whole in the same way. A link then leaves a subtree only inside a tile or
# where the chain passes from one tile to the next.
#
# Each chain keeps its own flops, the stripe of its clock's flops that the
# stitch by location gave it, so that it stays in its own part of the block;
# the walk runs over those flops alone, from the chain's
# scan_in pin, behind the same scan_in port's net and in front of the same
# scan_out port's driver. The number of chains, their lengths and their ports
# stay as they were. The repeaters that carried only old shift links go. No
# lockup element is added: every link stays within one clock, and the flow
# bars latches (PNR_DONT_USE).
#
# The report (4_scan_order.rpt among the flow's reports, or SCAN_ORDER_REPORT)
# gives the shift links' hold slack before repair, before and after the new
# order, by how much of the clock path each link shares, the chains' length
# and the worst links' paths. SCAN_ORDER_LINKS names a file for every link's
# class, shared clock nets, slack, length and flops.

source [file join [file dirname [info script]] scan_cells.tcl]

set ::so_block [ord::get_db_block]

proc so_master { inst } {
  return [[$inst getMaster] getName]
}

proc so_is_flop { inst } {
  return [string match SDFH* [so_master $inst]]
}

# A repeater or inverter that synthesis or repair put on a shift link; the
# chains may invert, and the shift check traces each inversion
proc so_is_repeater { inst } {
  return [regexp {^(BUF|HB|CKBUF|INV|CKINV)} [so_master $inst]]
}

# A cell of the clock tree that passes the clock on
proc so_is_clock_cell { inst } {
  return [regexp {^(BUF|HB|CKBUF|INV|CKINV|ICG)} [so_master $inst]]
}

proc so_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc so_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# The pins that a net reaches through repeaters: {si ITERM}, {port BTERM} and
# {other ITERM} for every other load
proc so_follow { net } {
  set ends {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [so_is_flop $inst] && [[$iterm getMTerm] getName] eq "SI" } {
      lappend ends [list si $iterm]
    } elseif { [so_is_repeater $inst] } {
      set output [so_output $inst]
      if { $output ne "" && [$output getNet] ne "NULL" } {
        lappend ends {*}[so_follow [$output getNet]]
      }
    } else {
      lappend ends [list other $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend ends [list port $bterm]
    }
  }
  return $ends
}

proc so_pick { ends kind } {
  return [lmap end $ends { if { [lindex $end 0] ne $kind } continue; lindex $end 1 }]
}

# The element to move when the chain's last flop changes: the port itself where
# it sits on the net, or else the first repeater on the way whose output reaches
# the port alone. A buffer that also feeds other loads stays where it is; an
# inverter there would change the port's polarity, so it stops the run.
proc so_tail { net out } {
  foreach port [$net getBTerms] {
    if { [$port getName] eq $out } {
      return [list bterm $port]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![so_is_repeater $inst] } {
      continue
    }
    set output [[so_output $inst] getNet]
    set ends [so_follow $output]
    if { [lsearch -exact [lmap port [so_pick $ends port] { $port getName }] $out] < 0 } {
      continue
    }
    if { [llength $ends] == 1 } {
      return [list iterm $iterm]
    }
    if { [regexp {INV} [so_master $inst]] } {
      error "scan order: the inverter [$inst getName] on the way to $out carries other loads"
    }
    return [so_tail $output $out]
  }
  return ""
}

# Trace the chain behind scan_in[bit]: its head net, its flops and the element
# on the last flop's QN net that leads to scan_out[bit]. Returns nothing for a
# chain that runs into a partition.
proc so_trace { bit } {
  set bterm [$::so_block findBTerm "scan_in\[$bit\]"]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    error "scan order: no net on scan_in\[$bit\]"
  }
  set sis [so_pick [so_follow [$bterm getNet]] si]
  if { [llength $sis] == 0 } {
    return ""
  }
  if { [llength $sis] != 1 } {
    error "scan order: scan_in\[$bit\] reaches [llength $sis] SI pins"
  }
  set si [lindex $sis 0]
  set head [$si getNet]
  set flops {}
  set out "scan_out\[$bit\]"
  while { 1 } {
    set flop [$si getInst]
    if { [lsearch -exact $flops $flop] >= 0 } {
      error "scan order: chain $bit loops at [$flop getName]"
    }
    lappend flops $flop
    set qnet [[$flop findITerm QN] getNet]
    if { $qnet eq "NULL" } {
      error "scan order: chain $bit ends at [$flop getName] with no QN net"
    }
    set ends [so_follow $qnet]
    set sis [so_pick $ends si]
    set ports [lmap port [so_pick $ends port] { if { [$port getName] ne $out } continue; set port }]
    if { [llength $sis] == 1 && [llength $ports] == 0 } {
      set si [lindex $sis 0]
      continue
    }
    if { [llength $sis] != 0 || [llength $ports] != 1 } {
      error "scan order: [$flop getName] on chain $bit reaches [llength $sis] SI pins and [llength $ports] $out ports"
    }
    break
  }
  # The element that leads to the port alone, on the QN net or behind repeaters that also feed function
  set tail [so_tail $qnet $out]
  if { $tail eq "" } {
    error "scan order: no way found from [$flop getName] to $out"
  }
  return [list $head $flops $tail]
}

# The clock net that drives a cell's clock input, and the cell that drives it
proc so_clock_parent { net } {
  set driver [so_driver $net]
  if { $driver eq "" } {
    return ""
  }
  set inst [$driver getInst]
  if { ![so_is_clock_cell $inst] } {
    return ""
  }
  set input [$inst findITerm CLK]
  if { $input eq "NULL" } {
    set input [$inst findITerm A]
  }
  if { $input eq "NULL" || [$input getNet] eq "NULL" } {
    return ""
  }
  return [$input getNet]
}

# Clock nets from a flop's leaf up to its root, and the nearest clock gate's output net
proc so_clock_path { flop } {
  set path {}
  set gate ""
  set net [[$flop findITerm CLK] getNet]
  while { $net ne "" && [llength $path] < 64 } {
    lappend path [$net getName]
    set driver [so_driver $net]
    if { $gate eq "" && $driver ne "" && [string match ICG* [so_master [$driver getInst]]] } {
      set gate [$net getName]
    }
    set net [so_clock_parent $net]
  }
  return [list $path $gate]
}

# A link's share of the clock path: the same leaf net, the same clock gate, or less
proc so_link_class { from to } {
  lassign [so_clock_path $from] from_path from_gate
  lassign [so_clock_path $to] to_path to_gate
  if { [lindex $from_path 0] eq [lindex $to_path 0] } {
    return leaf
  }
  if { $from_gate ne "" && $from_gate eq $to_gate } {
    return gate
  }
  return apart
}

# The clock nets that two flops share, from the root down
proc so_shared_path { a b } {
  set shared {}
  foreach x [lreverse $::so_path($a)] y [lreverse $::so_path($b)] {
    if { $x ne $y } {
      break
    }
    lappend shared $x
  }
  return $shared
}

proc so_arrival { flop } {
  set pin [get_pins [$flop getName]/CLK]
  return [expr { ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 }]
}

# Distance in um between two flops' origins
proc so_distance { a b } {
  lassign $::so_xy($a) ax ay
  lassign $::so_xy($b) bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

# The clock tree over some flops, built from their clock paths: a node is
# {flops on its net, subtrees, every flop below}
proc so_tree_of { flops } {
  array unset ::so_here
  array unset ::so_kids
  array unset ::so_seen
  foreach flop $flops {
    set path $::so_path($flop)
    lappend ::so_here([lindex $path 0]) $flop
    for { set i 1 } { $i < [llength $path] } { incr i } {
      set parent [lindex $path $i]
      set child [lindex $path [expr { $i - 1 }]]
      if { ![info exists ::so_seen($parent,$child)] } {
        set ::so_seen($parent,$child) 1
        lappend ::so_kids($parent) $child
      }
    }
  }
  set roots [lsort -unique [lmap flop $flops { lindex $::so_path($flop) end }]]
  if { [llength $roots] != 1 } {
    error "scan order: the flops of one chain hang from [llength $roots] clock roots"
  }
  return [so_node [lindex $roots 0] 0]
}

proc so_node { net depth } {
  if { $depth > 64 } {
    error "scan order: the clock tree below $net is deeper than 64"
  }
  set here [expr { [info exists ::so_here($net)] ? $::so_here($net) : {} }]
  set children {}
  set all $here
  if { [info exists ::so_kids($net)] } {
    foreach child $::so_kids($net) {
      set sub [so_node $child [expr { $depth + 1 }]]
      lappend children $sub
      lappend all {*}[lindex $sub 2]
    }
  }
  return [list $here $children $all]
}

# The cost of going on from the chain's last flop to a flop: its distance, and
# 2 um for each ps by which the next flop is clocked more than 5 ps later, so
# that between subtrees at about equal distance the chain crosses from the
# later-clocked flop to the earlier-clocked one
proc so_cost { flop } {
  set cost [so_distance $::so_at $flop]
  set later [expr { $::so_arrival($flop) - $::so_arrival($::so_at) }]
  if { $later > 5.0 } {
    set cost [expr { $cost + 2.0 * ($later - 5.0) }]
  }
  return $cost
}

# The flop of a list nearest the chain's last flop, and its cost
proc so_nearest { flops } {
  set best ""
  set best_cost ""
  foreach flop $flops {
    set cost [so_cost $flop]
    if { $best eq "" || $cost < $best_cost } {
      set best $flop
      set best_cost $cost
    }
  }
  return [list $best $best_cost]
}

# Append the flops of one leaf net: nearest neighbour from the chain's last
# flop, then 2-opt on the open path
proc so_leaf_path { flops } {
  set path {}
  set left $flops
  while { [llength $left] } {
    if { $::so_at eq "" } {
      set next [lindex $left 0]
    } else {
      set next [lindex [so_nearest $left] 0]
    }
    lappend path $next
    set left [lsearch -all -inline -not -exact $left $next]
    set ::so_at $next
  }
  set n [llength $path]
  for { set pass 0 } { $pass < 8 } { incr pass } {
    set improved 0
    for { set i 0 } { $i < $n - 2 } { incr i } {
      set a [lindex $path $i]
      set b [lindex $path [expr { $i + 1 }]]
      for { set j [expr { $i + 2 }] } { $j < $n } { incr j } {
        set c [lindex $path $j]
        set delta [expr { [so_distance $a $c] - [so_distance $a $b] }]
        if { $j + 1 < $n } {
          set d [lindex $path [expr { $j + 1 }]]
          set delta [expr { $delta + [so_distance $b $d] - [so_distance $c $d] }]
        }
        if { $delta < -0.001 } {
          set path [concat [lrange $path 0 $i] [lreverse [lrange $path [expr { $i + 1 }] $j]] \
                      [lrange $path [expr { $j + 1 }] end]]
          set b [lindex $path [expr { $i + 1 }]]
          set improved 1
        }
      }
    }
    if { !$improved } {
      break
    }
  }
  lappend ::so_order {*}$path
  set ::so_at [lindex $path end]
}

# Append a subtree's flops: each of its parts (the flops on its own net, and
# each subtree below) whole, the nearest part first
proc so_emit { node } {
  lassign $node here children
  set parts {}
  if { [llength $here] } {
    lappend parts [list leaf $here]
  }
  foreach child $children {
    lappend parts [list tree $child]
  }
  while { [llength $parts] } {
    set pick 0
    if { $::so_at ne "" && [llength $parts] > 1 } {
      set best_cost ""
      for { set i 0 } { $i < [llength $parts] } { incr i } {
        lassign [lindex $parts $i] kind part
        set flops [expr { $kind eq "leaf" ? $part : [lindex $part 2] }]
        set cost [lindex [so_nearest $flops] 1]
        if { $best_cost eq "" || $cost < $best_cost } {
          set best_cost $cost
          set pick $i
        }
      }
    }
    lassign [lindex $parts $pick] kind part
    set parts [lreplace $parts $pick $pick]
    if { $kind eq "leaf" } {
      so_leaf_path $part
    } else {
      so_emit $part
    }
  }
}

# A chain's flops cut into square tiles of an edge in um, the tiles in rows
# from south to north, each row taken west to east and the next east to west
proc so_tiles { flops edge } {
  set keyed {}
  foreach flop $flops {
    lassign $::so_xy($flop) x y
    set row [expr { int($y / $edge) }]
    set column [expr { int($x / $edge) }]
    lappend keyed [list $row [expr { $row % 2 ? -$column : $column }] $flop]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set tiles {}
  set tile {}
  set last ""
  foreach entry $keyed {
    set key [lrange $entry 0 1]
    if { $key ne $last && [llength $tile] } {
      lappend tiles $tile
      set tile {}
    }
    lappend tile [lindex $entry 2]
    set last $key
  }
  if { [llength $tile] } {
    lappend tiles $tile
  }
  return $tiles
}

# Sum of the distances between consecutive flops of the chains, um
proc so_chain_length { chains } {
  set total 0.0
  foreach flops $chains {
    for { set i 1 } { $i < [llength $flops] } { incr i } {
      set total [expr { $total + [so_distance [lindex $flops [expr { $i - 1 }]] [lindex $flops $i]] }]
    }
  }
  return $total
}

# Hold slack of every shift link by class, for the report
proc so_report { file label chains } {
  estimate_parasitics -placement
  set stats [dict create]
  set worst {}
  foreach flops $chains {
    for { set i 1 } { $i < [llength $flops] } { incr i } {
      set from [lindex $flops [expr { $i - 1 }]]
      set to [lindex $flops $i]
      set class [so_link_class $from $to]
      set slack [get_property [get_pins [$to getName]/SI] slack_min]
      if { [info exists ::env(SCAN_ORDER_LINKS)] } {
        set shared [llength [so_shared_path $from $to]]
        puts $::so_links [format "%s %s %d %.1f %.1f %s %s" $label $class $shared $slack \
                            [so_distance $from $to] [$from getName] [$to getName]]
      }
      dict lappend stats $class $slack
      dict lappend stats all $slack
      lappend worst [list $slack [$to getName]]
    }
  }
  foreach class {leaf gate apart all} {
    if { ![dict exists $stats $class] } {
      puts $file [format "%s %-5s links 0" $label $class]
      continue
    }
    set slacks [lsort -real [dict get $stats $class]]
    set below0 [llength [lmap s $slacks { if { $s >= 0 } continue; set s }]]
    set below10 [llength [lmap s $slacks { if { $s >= 10 } continue; set s }]]
    puts $file [format "%s %-5s links %5d  hold slack before repair: worst %6.1f  median %6.1f  below 0 %5d  below 10 %5d" \
                  $label $class [llength $slacks] [lindex $slacks 0] [lindex $slacks [expr { [llength $slacks] / 2 }]] \
                  $below0 $below10]
  }
  set crossings 0
  set later_first 0
  foreach flops $chains {
    for { set i 1 } { $i < [llength $flops] } { incr i } {
      set from [lindex $flops [expr { $i - 1 }]]
      set to [lindex $flops $i]
      if { [so_link_class $from $to] ne "leaf" } {
        incr crossings
        if { $::so_arrival($from) >= $::so_arrival($to) } {
          incr later_first
        }
      }
    }
  }
  puts $file [format "%s chain length %.0f um over %d chains; %d links leave a leaf net, %d of them from the later-clocked flop" \
                $label [so_chain_length $chains] [llength $chains] $crossings $later_first]
  set worst [lsort -real -index 0 $worst]
  foreach entry [lrange $worst 0 2] {
    puts $file "$label worst link into [lindex $entry 1]/SI"
    with_output_to_variable text {
      report_checks -path_delay min -to [get_pins [lindex $entry 1]/SI] -format full_clock_expanded -digits 1
    }
    puts $file $text
  }
}

# Trace every chain and group them by clock
set so_chains [dict create]
set so_bits {}
foreach bterm [$::so_block getBTerms] {
  if { [regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit] } {
    lappend so_bits $bit
  }
}
foreach bit [lsort -integer $so_bits] {
  set traced [so_trace $bit]
  if { $traced eq "" } {
    continue
  }
  set clock [clock_root [[lindex $traced 1 0] findITerm CLK]]
  if { $clock eq "" } {
    error "scan order: chain $bit has no clock port"
  }
  dict lappend so_chains $clock [list $bit {*}$traced]
}
if { [dict size $so_chains] == 0 } {
  error "scan order: no chain found"
}

estimate_parasitics -placement

# Every chained flop's place (um) and mean clock arrival (ps), taken before any change
set so_micron [$::so_block getDbUnitsPerMicron]
foreach chain [concat {*}[dict values $so_chains]] {
  foreach flop [lindex $chain 2] {
    lassign [$flop getLocation] x y
    set ::so_xy($flop) [list [expr { double($x) / $so_micron }] [expr { double($y) / $so_micron }]]
    set ::so_arrival($flop) [so_arrival $flop]
    set ::so_path($flop) [lindex [so_clock_path $flop] 0]
  }
}

# Tile edge in um (SCAN_ORDER_TILE), or 0 to walk each chain's flops as one
set so_tile [expr { [info exists ::env(SCAN_ORDER_TILE)] ? $::env(SCAN_ORDER_TILE) : 0 }]

set so_report_file ""
set so_new_chains [dict create]
set so_report_path [expr { [info exists ::env(SCAN_ORDER_REPORT)] ? $::env(SCAN_ORDER_REPORT) \
                              : [file join $::env(REPORTS_DIR) 4_scan_order.rpt] }]
if { [info exists ::env(SCAN_ORDER_LINKS)] } {
  set ::so_links [open $::env(SCAN_ORDER_LINKS) w]
}
if { $so_report_path ne "" } {
  set so_report_file [open $so_report_path w]
  so_report $so_report_file before [lmap chain [concat {*}[dict values $so_chains]] { lindex $chain 2 }]
}

dict for {clock chains} $so_chains {
  set root [[$::so_block findBTerm $clock] getNet]
  set old_nets {}
  set new_chains {}
  foreach chain $chains {
    lassign $chain bit head flops tail

    # Walk the clock's tree over this chain's flops, from its scan_in pin
    set port [$::so_block findBTerm "scan_in\[$bit\]"]
    set box [$port getBBox]
    set ::so_xy(port) [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $so_micron }] \
                            [expr { ([$box yMin] + [$box yMax]) / 2.0 / $so_micron }]]
    set ::so_arrival(port) 1e9
    set ::so_at port
    set ::so_order {}
    if { $so_tile > 0 } {
      foreach tile [so_tiles $flops $so_tile] {
        so_emit [so_tree_of $tile]
      }
    } else {
      so_emit [so_tree_of $flops]
    }
    set new_flops $::so_order
    if { [llength $new_flops] != [llength $flops] || [llength [lsort -unique $new_flops]] != [llength $flops] } {
      error "scan order: the tree of $clock reaches [llength $new_flops] of chain $bit's [llength $flops] flops"
    }

    # Stitch the chain again in the new order
    foreach flop $flops {
      set si [$flop findITerm SI]
      lappend old_nets [[$si getNet] getName]
      $si disconnect
    }
    set element [lindex $tail 1]
    lappend old_nets [[$element getNet] getName]
    $element disconnect
    set net $head
    foreach flop $new_flops {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
    }
    $element connect $net
    puts [format "Scan order: chain %d on %s, %d flops" $bit $clock [llength $new_flops]]
    lappend new_chains $new_flops
  }
  dict set so_new_chains $clock $new_chains

  # Remove the repeaters that carried only old shift links
  set removed 0
  set queue [lsort -unique $old_nets]
  while { [llength $queue] } {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$::so_block findNet $name]
    if { $net eq "NULL" } {
      continue
    }
    set loads [llength [lmap iterm [$net getITerms] { if { ![$iterm isInputSignal] } continue; set iterm }]]
    if { $loads || [llength [$net getBTerms]] } {
      continue
    }
    set driver [so_driver $net]
    if { $driver eq "" } {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    if { ![so_is_repeater $inst] } {
      continue
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set input [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if { $input ne "" } {
      lappend queue $input
    }
  }
  puts "Scan order: $clock, [llength $chains] chains, $removed repeaters of old links removed"
}

if { $so_report_file ne "" } {
  so_report $so_report_file after [concat {*}[dict values $so_new_chains]]
  close $so_report_file
}
if { [info exists ::env(SCAN_ORDER_LINKS)] } {
  close $::so_links
}
