# Port buffers, then the combine stream registers' scan order

source [file join [file dirname [info script]] .. common port_buffers.tcl]
source [file join [file dirname [info script]] cmb_registers.tcl]

set block [ord::get_db_block]

# Return whether an instance is a plain buffer or inverter
proc is_repeater { inst } {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# Return the next flop of a chain from a net, searching past repeaters, or end
# at the scan output
proc chain_step { net } {
  set nets [list $net]
  for { set depth 0 } { $depth < 6 && [llength $nets] } { incr depth } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { [[$iterm getMTerm] getName] eq "SI" } {
          return [$iterm getInst]
        }
      }
      foreach bterm [$net getBTerms] {
        if { [string match scan_out* [$bterm getName]] } {
          return end
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![$iterm isInputSignal] || ![is_repeater $inst] } {
          continue
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

# Trace a chain from its scan input to its flops in order
proc trace_chain { bit } {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$bit\]"] getNet]
  set flops {}
  while { 1 } {
    set next [chain_step $net]
    if { $next eq "end" } {
      return $flops
    }
    if { $next eq "" } {
      error "scan chain $bit breaks after [llength $flops] flops"
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

# Remove the repeaters that drive nothing any more, back along their inputs
proc remove_unloaded { net } {
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads || $driver eq "" || ![is_repeater $driver] } {
      return 0
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::removed_repeaters
    set net $input
  }
}

# Collect the registers held at the pins, by name
set held [dict create]
foreach flop [lindex [combine_registers] 1] {
  dict set held [$flop getName] 1
}

# Find the chains by their scan inputs
set bits {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit] } {
    lappend bits $bit
  }
}

# Take each chain's held registers out of it and put them back as one run
#
# The chains were stitched by location before the registers were held at the
# pins, so many held registers still link flops of the reader over 100 um
# away. Each chain takes back its own registers, which keeps the chains'
# lengths equal.
foreach bit [lsort -integer $bits] {
  set flops [trace_chain $bit]
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set last [lindex $flops end]
  set moved {}
  set kept {}
  foreach flop $flops {
    if { [dict exists $held [$flop getName]] && $flop ne $last } {
      lappend moved $flop
    } else {
      lappend kept $flop
    }
  }
  if { ![llength $moved] } {
    puts "Combine chain $bit: no held registers"
    continue
  }

  # Order the run from west to east, and start it beside the nearest kept flop
  set moved [lmap entry [lsort -integer -index 0 [lmap flop $moved { list [lindex [$flop getLocation] 0] $flop }]] { lindex $entry 1 }]
  lassign [[lindex $moved 0] getLocation] x0 y0
  set best 0
  set best_distance ""
  for { set index 0 } { $index < [llength $kept] - 1 } { incr index } {
    lassign [[lindex $kept $index] getLocation] x y
    set distance [expr { abs($x - $x0) + abs($y - $y0) }]
    if { $best_distance eq "" || $distance < $best_distance } {
      set best $index
      set best_distance $distance
    }
  }
  set order [concat [lrange $kept 0 $best] $moved [lrange $kept [expr { $best + 1 }] end]]

  # Join each flop whose predecessor changed to the QN net of its new predecessor
  set before [dict create]
  set previous ""
  foreach flop $flops {
    dict set before [$flop getName] $previous
    set previous $flop
  }
  set previous ""
  set changed 0
  set ::removed_repeaters 0
  foreach flop $order {
    if { [dict get $before [$flop getName]] ne $previous } {
      set net $head
      if { $previous ne "" } {
        set net [[$previous findITerm QN] getNet]
      }
      set scan_input [$flop findITerm SI]
      set old [$scan_input getNet]
      $scan_input disconnect
      $scan_input connect $net
      remove_unloaded $old
      incr changed
    }
    set previous $flop
  }
  puts "Combine chain $bit: [llength $moved] held registers in one run, [llength $order] flops, $changed links changed, $::removed_repeaters repeaters removed"
}
