# Port registers that lag the rest

# Return the registers that a data input reaches or that reach a data output
proc port_registers {} {
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] { get_full_name $port }] {^scan_}]
  set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] { get_full_name $port }] {^scan_}]
  set names {}
  foreach pin [concat [get_fanout -from [get_ports $inputs] -endpoints_only -flat] \
                      [get_fanin -to [get_ports $outputs] -startpoints_only -flat]] {
    set name [get_full_name $pin]
    if { [string first / $name] > 0 } {
      lappend names [file dirname $name]
    }
  }
  set block [ord::get_db_block]
  set registers {}
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    if { $inst ne "NULL" && [string match SDF* [[$inst getMaster] getName]] } {
      lappend registers $inst
    }
  }
  return $registers
}

# Return the cell that drives a clock pin's net, or nothing
proc clock_driver { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return ""
  }
  foreach candidate [$net getITerms] {
    if { [$candidate isOutputSignal] } {
      return [$candidate getInst]
    }
  }
  return ""
}

# Return the buffer above a leaf buffer that drives nothing else, where the
# tree builder placed it only to add delay
proc delay_stage { leaf } {
  set parent [clock_driver [$leaf findITerm A]]
  if { $parent eq "" || ![string match clkbuf_* [$parent getName]] || ![string match BUF* [[$parent getMaster] getName]] } {
    return ""
  }
  set loads 0
  foreach iterm [[[$parent findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return [expr { $loads == 1 ? $parent : "" }]
}

# Take out up to four delay stages above each group of port registers that
# lags the port registers' mean clock arrival at SS by more than 25 ps
#
# Sign-off bounds each port register's clock arrival to 37 ps from that mean.
# The tree builder balances a tap's free branch against its gated branches
# with chains of single buffers, and where such a chain ends in a long wire to
# the south strip its last registers come out over 50 ps late.
set port_regs [port_registers]
for { set round 0 } { $round < 4 } { incr round } {
  estimate_parasitics -placement
  set arrivals [dict create]
  foreach inst $port_regs {
    dict set arrivals $inst [arrival [get_pins [$inst getName]/CLK] slow]
  }
  set average [mean [dict values $arrivals]]
  set leaves {}
  dict for {inst time} $arrivals {
    if { $time - $average > 25.0 } {
      set leaf [clock_driver [$inst findITerm CLK]]
      if { $leaf ne "" && [string match clkbuf_* [$leaf getName]] } {
        lappend leaves $leaf
      }
    }
  }
  puts [format "Port clocks round %d: %d port registers, mean %.1f ps at SS, %d leaves lag by over 25 ps" \
          $round [llength $port_regs] $average [llength [lsort -unique $leaves]]]
  set removed 0
  foreach leaf [lsort -unique $leaves] {
    set stage [delay_stage $leaf]
    if { $stage eq "" } {
      continue
    }
    set input [[$stage findITerm A] getNet]
    set output [[$stage findITerm Y] getNet]
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $input
    puts "Port clocks: [$leaf getName] now hangs from [$input getName], without [$stage getName]"
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
    incr removed
  }
  if { $removed == 0 } {
    break
  }
}
