# Functional change on a routed database

set platform /opt/orfs/flow/platforms/asap7
set level $::env(ECO_LEVEL)
set out $::env(ECO_OUT)
file mkdir $out

# Load both corners, each with its own cells, the SRAM's one view and the partitions' views
set views {}
if { [info exists ::env(ECO_VIEWS)] } {
  set views $::env(ECO_VIEWS)
}
define_corners slow fast
foreach { corner tag } { slow SS fast FF } {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${tag}_nldm_{211120,220122,220123}.lib*]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  foreach view $views {
    read_liberty -corner $corner [string map [list CORNER $corner] $view]
  }
}
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
puts "eco: $level from $::env(ECO_BASE_ODB)"

# Read the functional constraints behind the built tree, as the flow's repair does
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(ECO_DONT_USE)
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)

# Return a dict of every cell with function, by name, of its master and place
proc logic_cells { } {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]] \
           || [string match DECAP* [$master getName]] } {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Print setup and hold at each corner on extracted wires
proc report_slack { stage } {
  extract_parasitics -ext_model_file $::env(ECO_RCX) -for_timing
  foreach corner { slow fast } {
    puts [format "eco: %s setup/%s %.1f ps, tns %.1f, hold/%s %.1f ps" $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            $corner [worst_slack -min -corner $corner]]
  }
}

# List the endpoints whose hold slack lies below a bound, on extracted wires
proc hold_misses { bound } {
  set misses {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $bound] {
    dict set misses [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $misses
}

set base [logic_cells]

# Read the constraints again on the extracted wires, so that the port budgets
# count from the register that sign-off chooses as the mean clock arrival on
# this layout; read before any wires, they chose another
extract_parasitics -ext_model_file $::env(ECO_RCX) -for_timing
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
report_slack before

# Note the base's hold misses and narrow hold endpoints by this extraction,
# which sign-off does not share, so that repair mends only what the change
# makes or deepens
set ::eco_hold_before [hold_misses 1.0]
puts "eco: base endpoints under 1 ps of hold by this extraction [dict size $::eco_hold_before]"

# Note the base's filler masters, since placing the change takes the fillers out
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] && [lsearch -exact $fillers [$master getName]] < 0 } {
    lappend fillers [$master getName]
  }
}

# Mark the base cells, since the change may reuse a removed cell's name
foreach inst [$block getInsts] {
  odb::dbBoolProperty_create $inst eco_base 1
}

# Take in the changed logic
source $::env(ECO_NETLIST_TCL)

# Rename new cells that took the name of a removed one
set added {}
foreach inst [$block getInsts] {
  set mark [odb::dbBoolProperty_find $inst eco_base]
  if { $mark ne "NULL" } {
    odb::dbProperty_destroy $mark
    continue
  }
  if { [dict exists $base [$inst getName]] } {
    $inst rename "eco_[$inst getName]"
  }
  lappend added [$inst getName]
}
set now [logic_cells]
set removed [lsort [lmap name [dict keys $base] { expr { [dict exists $now $name] ? [continue] : $name } }]]
puts "eco: netlist change adds [llength $added] cells and removes [llength $removed]"

# Put each new flop on the clock leaf and scan chain of its nearest flop
source [file join [file dirname [info script]] new_flops.tcl]

# Find the room by the base placement's own script, then take its padding off
#
# The padding left free sites among the sum stage's cells, which the new cells
# take. Kept on the held cells, it would have repair move them apart again.
if { $::env(ECO_ROOM_TCL) ne "" } {
  source $::env(ECO_ROOM_TCL)
  set_placement_padding -instances [get_cells [dict keys $cone]] -left 0 -right 0
}

# Hold every cell of the base in place, so that only the new cells are placed
foreach inst [$block getInsts] {
  if { [dict exists $base [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus FIRM
  }
}

# Place the new cells and route the changed nets
source $::env(ECO_ROUTE_TCL)

foreach inst [$block getInsts] {
  if { [dict exists $base [$inst getName]] && [$inst getPlacementStatus] eq "FIRM" } {
    $inst setPlacementStatus PLACED
  }
}

# Repair timing where the change costs slack
report_slack routed
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew input} -digits 1 > $out/paths_routed_setup.txt
if { [worst_slack -max] < 0 || [worst_slack -min] < 0 } {
  source $::env(ECO_REPAIR_TCL)
}

# Count the base cells that moved or changed their master
set now [logic_cells]
set moved {}
set resized {}
dict for { name place } $base {
  if { ![dict exists $now $name] } {
    continue
  }
  set current [dict get $now $name]
  if { [lrange $current 1 end] ne [lrange $place 1 end] } {
    lappend moved $name
  }
  if { [lindex $current 0] ne [lindex $place 0] } {
    lappend resized $name
  }
}
set added [lsort [lmap name [dict keys $now] { expr { [dict exists $base $name] ? [continue] : $name } }]]
puts "eco: [llength $added] cells added, [llength $moved] moved, [llength $resized] resized, [llength $removed] removed"
report_slack after

# Measure how far each new cell lies from the nearest cell of the room's stage
if { [info exists cone] } {
  set stage [lmap name [dict keys $cone] {
    set inst [$block findInst $name]
    expr { $inst eq "NULL" ? [continue] : [$inst getLocation] }
  }]
  set farthest 0
  foreach name $added {
    lassign [[$block findInst $name] getLocation] x y
    set nearest ""
    foreach place $stage {
      lassign $place u v
      set distance [expr { abs($u - $x) + abs($v - $y) }]
      if { $nearest eq "" || $distance < $nearest } {
        set nearest $distance
      }
    }
    set farthest [expr { max($farthest, $nearest) }]
  }
  puts [format "eco: every new cell within %.2f um of a cell of the room's stage" [expr { $farthest / double($micron) }]]
}

# Fill the rows again and join the new cells to the grid
filler_placement $fillers
global_connect
check_placement -verbose

# Write the lists of changed cells and the database for the flow's final step
set lists [open $out/eco_cells.txt w]
foreach { kind names } [list added $added moved $moved resized $resized removed $removed] {
  foreach name $names {
    puts $lists "$kind $name"
  }
}
close $lists
write_db $out/5_route.odb

report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew input} -digits 1 > $out/paths_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -digits 1 > $out/paths_hold.txt
