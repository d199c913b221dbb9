# Scan flop mapping

# Return the scan twin of a flop master, or nothing for other cells
proc scan_twin { master_name } {
  if { [regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt] } {
    return "SDFHx${drive}_ASAP7_75t_${vt}"
  }
  return ""
}

# Return the clock port that a register's clock pin hangs from
proc clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
        break
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if { $next eq "NULL" } {
      set next ""
      foreach candidate [$inst getITerms] {
        if { [$candidate isInputSignal] } {
          set next $candidate
          break
        }
      }
    }
    if { $next eq "" } {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}
