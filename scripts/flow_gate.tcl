# Stop conditions on a level's final database

set platform /opt/orfs/flow/platforms/asap7
set level $::env(GATE_LEVEL)
set mode $::env(GATE_MODE)
set out $::env(GATE_OUT)
file mkdir $out

# Load both corners, each with its own cells, the SRAM's one view and the partitions' views
set views {}
if {[info exists ::env(GATE_VIEWS)]} {
  set views $::env(GATE_VIEWS)
}
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${tag}_nldm_{211120,220122,220123}.lib*]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  foreach view $views {
    read_liberty -corner $corner [string map [list CORNER $corner] $view]
  }
}
read_db $::env(GATE_ODB)
set block [ord::get_db_block]
puts "gate: database $::env(GATE_ODB) of $level"

# Extract the routed wires once, and keep the netlist and parasitics for flat timing
if {[info exists ::env(GATE_SPEF)] && [file exists $::env(GATE_SPEF)]} {
  read_spef $::env(GATE_SPEF)
} elseif {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  # Time on placement estimates, so that the other conditions are still judged
  puts "gate: extraction_fault extract_parasitics stopped with $message"
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/netlist.v
  write_spef $out/parasitics.spef
  read_spef $out/parasitics.spef
}
report_parasitic_annotation

# Read the mode's constraints as sign-off does, and mark their messages for the judge
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
puts "gate: constraints begin $::env(GATE_SDC)"
read_sdc $::env(GATE_SDC)
puts "gate: constraints end"
set_propagated_clock [all_clocks]

# List what is left untimed
foreach kind {unconstrained_endpoints no_clock no_input_delay no_output_delay loops} {
  check_setup -verbose -$kind > $out/setup_${mode}_$kind.txt
}

# Slack at each corner
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side -corner $corner]
    set total [total_negative_slack -$side -corner $corner]
    puts [format "gate: slack %s/%s/%s %.1f %.1f" $check $mode $corner $worst $total]
  }
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 > $out/paths_${mode}_setup.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > $out/paths_${mode}_hold.txt

if {![info exists ::env(GATE_PHYSICAL)]} {
  exit
}

# Check the final wires for design rule violations, beside the router's own report
drt::check_drc -output_file $out/drc.rpt

# Check the placement of every cell
if {[catch {check_placement -verbose -report_file_name $out/placement.txt} message]} {
  puts "gate: placement_fault $message"
}

# Macros: placed, inside the die, upright or mirrored, on the grid and apart from each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    puts "gate: macro_fault $name has orientation [$inst getOrient]"
  }
  if {![$inst isPlaced] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "gate: macro_fault $name is [$inst getPlacementStatus], not fixed in place"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "gate: macro_fault $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    puts "gate: macro_fault $name at ($x, $y) is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first a ax0 ay0 ax1 ay1
    lassign $second b bx0 by0 bx1 by1
    if {$a < $b && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      puts "gate: macro_fault $a overlaps $b"
    }
  }
}
puts "gate: macros [llength $macros]"

# Supply pins of every instance joined to a supply net that has wires
set unjoined 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr unjoined
      if {$unjoined <= 10} {
        puts "gate: supply_fault [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {![llength [$net getSWires]]} {
    puts "gate: supply_fault [$net getName] has no wires"
  }
}
puts "gate: supply_unjoined $unjoined"

# Signal nets with two or more pins and no wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "gate: unrouted_net [$net getName]"
    }
  }
}
puts "gate: unrouted $unrouted"
