# Scan flop swap

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Rebuild an instance on another master under the same name and nets
#
# The scan twin has more pins than the flop, which swapMaster refuses.
proc replace_master { inst master } {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  if { $status ne "NONE" } {
    $twin setLocation {*}$location
    $twin setPlacementStatus $status
  }
  return $twin
}

# Swap every flop for its scan twin and hang its enable on scan_en
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if { $twin eq "" } {
    if { [$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] \
           && ![string match ICG* [$master getName]] } {
      lappend left "[$inst getName] ([$master getName])"
    }
    continue
  }
  set scan_flop [replace_master $inst [$db findMaster $twin]]
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops now scan flops"
if { [llength $left] > 0 } {
  puts "Scan swap: [llength $left] registers have no scan twin:"
  foreach name [lrange $left 0 19] {
    puts "  $name"
  }
}
