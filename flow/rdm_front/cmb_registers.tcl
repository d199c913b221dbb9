# Combine stream output registers

# Return the flop that drives a net through single-input cells alone, or nothing
proc flop_ahead { net } {
  for { set depth 0 } { $net ne "NULL" && $depth < 4 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] isSequential] } {
      return $inst
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Return the output ports of the combine stream and the registers behind them
proc combine_registers {} {
  set ports {}
  set registers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getIoType] ne "OUTPUT" || ![string match cmb_* [$bterm getName]] } {
      continue
    }
    lappend ports $bterm
    set flop [flop_ahead [$bterm getNet]]
    if { $flop ne "" } {
      lappend registers $flop
    }
  }
  return [list $ports $registers]
}
