# Scan chain stitching by location

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Collect the scan flops of each clock
set flops_of [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [clock_root [$inst findITerm CLK]]
  dict lappend flops_of $clock $inst
}
foreach clock [dict keys $flops_of] {
  if { ![dict exists $scan_chains $clock] } {
    error "scan flops on clock '$clock' have no chain"
  }
}

# Order flops as a snake through bands of a few rows (axis y) or columns (axis x),
# taking the bands in increasing or decreasing order
proc snake_order { flops axis direction } {
  set band [expr { 5.4 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    if { $axis eq "x" } {
      lassign [list $y $x] x y
    }
    set row [expr { int($y / $band) }]
    set along [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $along $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -$direction -index 0 $keyed]
  return [lmap entry $keyed { lindex $entry 2 }]
}

# Order a stripe of flops as a U whose both ends lie at the edge of the scan ports
#
# With the ports on the south edge the chain runs north through the stripe's
# west half and back south through its east half. With the ports on the west
# edge it runs east through the south half and back west through the north half.
proc u_order { flops edge } {
  set half [expr { [llength $flops] / 2 }]
  if { $edge eq "west" } {
    set keyed [lmap inst $flops { list [lindex [$inst getLocation] 1] $inst }]
    set flops [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
    return [concat [snake_order [lrange $flops 0 [expr { $half - 1 }]] x increasing] \
                   [snake_order [lrange $flops $half end] x decreasing]]
  }
  return [concat [snake_order [lrange $flops 0 [expr { $half - 1 }]] y increasing] \
                 [snake_order [lrange $flops $half end] y decreasing]]
}

# Return the net of a port, making one if the port has none
proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    error "no port $name"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "${name}_chain"]
    $bterm connect $net
  }
  return $net
}

# Drive a scan output port from a chain's last flop
#
# The netlist ties the scan outputs low. The tie cell goes once it drives
# nothing, so that nothing else holds the port.
proc drive_port { name iterm } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "${name}_chain"]
    $iterm connect $net
  }
  $bterm disconnect
  $bterm connect $net
  if { $old ne "NULL" && [llength [$old getBTerms]] == 0 } {
    foreach driver [$old getITerms] {
      set inst [$driver getInst]
      $driver disconnect
      set used 0
      foreach pin [$inst getITerms] {
        if { [$pin getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL" } {
          set used 1
        }
      }
      if { !$used } {
        odb::dbInst_destroy $inst
      }
    }
    if { [llength [$old getITerms]] == 0 } {
      odb::dbNet_destroy $old
    }
  }
}

# Cut each clock's flops into equal vertical stripes, one chain each, and stitch
foreach clock [dict keys $flops_of] {
  set bits [dict get $scan_chains $clock]
  set count [llength $bits]
  set keyed [lmap inst [dict get $flops_of $clock] { list [lindex [$inst getLocation] 0] $inst }]
  set flops [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
  set total [llength $flops]
  for { set chain 0 } { $chain < $count } { incr chain } {
    set first [expr { $total * $chain / $count }]
    set last [expr { $total * ($chain + 1) / $count - 1 }]
    set members [u_order [lrange $flops $first $last] $scan_edge]
    set bit [lindex $bits $chain]

    set net [port_net "scan_in\[$bit\]"]
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $output connect $net
      }
    }
    drive_port "scan_out\[$bit\]" [[lindex $members end] findITerm QN]
    puts "Scan chain $bit: clock $clock, [llength $members] flops"
  }
}
