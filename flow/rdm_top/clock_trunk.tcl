# Top clock trunk and taps

source [file join [file dirname [info script]] .. common cts_setup.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]

# The flow sources this file inside a procedure, so the procedures below share
# their variables as globals
set ::stage_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set ::clock_stages {}

# Convert between database units and microns
proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc dbu { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Add one clock stage at x, y (microns) behind a net and return the stage's output net
#
# Every stage of the trunk, the delay stages and the taps is the same cell, so
# that the arrivals at the taps follow each other from corner to corner.
proc add_stage { name input x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::stage_master $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::clock_stages $inst
  return $output
}

# Add delay stages behind a trunk node and return the last stage's output net
#
# The first stage stands beside the node, so that the node drives little more
# than the trunk. The others zigzag between two points, the farther one first,
# each driving about one trunk segment's length of wire.
proc add_delay { prefix input count from to } {
  foreach iterm [$input getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [[$iterm getInst] getLocation] node_x node_y
    }
  }
  if { $count == 0 } {
    return $input
  }
  set net [add_stage ${prefix}_0 $input [expr { [um $node_x] + 2.0 }] [um $node_y]]
  lassign $from from_x from_y
  lassign $to to_x to_y
  set ends [list $to $from]
  set from_distance [expr { hypot([dbu $from_x] - $node_x, [dbu $from_y] - $node_y) }]
  if { $from_distance > hypot([dbu $to_x] - $node_x, [dbu $to_y] - $node_y) } {
    set ends [list $from $to]
  }
  # With an odd number of runs, begin at the nearer end, so that the last stage
  # stands at the end nearer the node and its tap rather than a whole span away:
  # a last run of 148 um put u_slice1 28.6 ps later on the routed wires than on
  # the placement estimates that the alignment uses, and the levels 39.1 ps
  # apart at SS
  if { $count % 2 == 0 } {
    set ends [lreverse $ends]
  }
  for { set stage 1 } { $stage < $count } { incr stage } {
    set net [add_stage ${prefix}_$stage $net {*}[lindex $ends [expr { ($stage - 1) % 2 }]]]
  }
  return $net
}

# Return the mean location of a list of instances, in microns
proc centre { insts } {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  set count [llength $insts]
  return [list [um [expr { $sum_x / $count }]] [um [expr { $sum_y / $count }]]]
}

# Find the partitions west to east and the x of each one's clock pin
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set index [lindex [regexp -all -inline {[0-9]+} [$inst getName]] end]
    set order [expr { [[$inst getMaster] getName] eq "rdm_front" ? -1 : $index }]
    lappend partitions [list $order $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] { lindex $entry 1 }]
set ::regions {}
foreach inst $partitions {
  set box [[$inst findITerm clk] getBBox]
  set name [string map {u_ ""} [$inst getName]]
  lappend ::regions [list $name $inst [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
                     [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]] [um [[$inst getBBox] yMin]]]
}

# Split the top's clock sinks into the west column and the spine segment under
# each partition, cut at the middle of each channel
#
# A partition's clock pin joins its own segment.
proc region_of { x } {
  set name west
  set previous_east ""
  foreach region $::regions {
    lassign $region region_name inst pin west east
    set cut [expr { $previous_east eq "" ? $west : ($previous_east + $west) / 2.0 }]
    if { $x >= $cut } {
      set name $region_name
    }
    set previous_east $east
  }
  return $name
}

set clock_net [[$block findBTerm clk] getNet]
set sinks [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    set region [string map {u_ ""} [$inst getName]]
  } else {
    lassign [centre [list $inst]] x y
    set region [region_of $x]
  }
  dict lappend sinks $region $iterm
}

# Place the trunk along the spine at the clock port's height, one node under
# each partition's clock pin, and a first node just inside the west edge
set port_y [um [lindex [[$block findBTerm clk] getFirstPinLocation] 2]]
set core_west [um [$core xMin]]
set trunk_y $port_y
set nodes [list west [add_stage clk_trunk_west $clock_net [expr { $core_west + 6.0 }] $trunk_y]]
foreach region $::regions {
  lassign $region name inst pin
  lappend nodes $name [add_stage clk_trunk_$name [lindex $nodes end] $pin $trunk_y]
}
set stages [expr { [llength $nodes] / 2 - 1 }]

# Give each tap as many delay stages as its node lies short of the east end,
# then a tap buffer, and hang its sinks on the tap
#
# Every delay stage runs east and west in the spine strip below the trunk, like
# the trunk itself, the west column's and reg_clk's on rows of their own west of
# the front's segment.
set delay_y [expr { [um [$core yMin]] + 10.0 }]
set west_span [list [expr { $core_west + 6.0 }] [expr { $core_west + 120.0 }]]
set west_sinks {}
if { [dict exists $sinks west] } {
  set west_sinks [lmap iterm [dict get $sinks west] { $iterm getInst }]
}
set index 0
foreach {name node} $nodes {
  set count [expr { $stages - $index }]
  # The placer may leave no register of clk west of the front: the trunk's
  # first node then feeds only the trunk, and reg_clk keeps its own stages
  if { $name eq "west" && [llength $west_sinks] == 0 } {
    puts "Clock trunk: no clk register west of the front, so no west tap"
    incr index
    continue
  }
  if { $name eq "west" } {
    set from [list [lindex $west_span 0] [expr { $delay_y + 6.0 }]]
    set to [list [lindex $west_span 1] [expr { $delay_y + 6.0 }]]
    set tap_location [centre $west_sinks]
  } else {
    lassign [lindex $::regions [expr { $index - 1 }]] region_name inst pin west east bottom
    set from [list [expr { $west + 6.0 }] $delay_y]
    set to [list [expr { $east - 6.0 }] $delay_y]
    set tap_location [list $pin [expr { $bottom - 4.0 }]]
  }
  set net [add_delay clk_delay_$name $node $count $from $to]
  set tap [add_stage clk_tap_$name $net {*}$tap_location]
  foreach iterm [dict get $sinks $name] {
    $iterm disconnect
    $iterm connect $tap
  }
  puts [format "Clock trunk: tap %s behind %d nodes and %d delay stages, %d sinks" $name \
          [expr { $index + 1 }] $count [llength [dict get $sinks $name]]]
  incr index
}

# Build reg_clk of the same stages as the path to the west column's tap: one
# node, then the west tap's delay stages, then a tap buffer at its registers
set register_net [[$block findBTerm reg_clk] getNet]
set register_sinks [$register_net getITerms]
set register_y [um [lindex [[$block findBTerm reg_clk] getFirstPinLocation] 2]]
set node [add_stage reg_clk_trunk $register_net [expr { $core_west + 6.0 }] $register_y]
set net [add_delay reg_clk_delay $node $stages [list [lindex $west_span 0] [expr { $delay_y + 12.0 }]] \
           [list [lindex $west_span 1] [expr { $delay_y + 12.0 }]]]
set tap [add_stage reg_clk_tap $net {*}[centre [lmap iterm $register_sinks { $iterm getInst }]]]
foreach iterm $register_sinks {
  $iterm disconnect
  $iterm connect $tap
}
puts [format "Clock trunk: reg_clk tap behind 1 node and %d delay stages, %d sinks" $stages [llength $register_sinks]]

# Keep the trunk as built, and route its nets wide on M5 and M6, so that every
# east-west run of the trunk and the delay stages lies on M6
#
# The tap nets stay free, since the tree is built below them.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets [list [$clock_net getName] [$register_net getName]]
foreach inst $::clock_stages {
  set_dont_touch [get_cells [$inst getName]]
  set output [[$inst findITerm Y] getNet]
  if { ![regexp {_tap(_|$)} [$inst getName]] } {
    lappend trunk_nets [$output getName]
  }
}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
  set_dont_touch [get_nets $name]
}
set_net_routing -layers M5-M6 [get_nets $trunk_nets]
global_connect
detailed_placement
puts "Clock trunk: [llength $::clock_stages] stages placed"
