# Top clock alignment and repair

# Return the tap buffer that a register's clock pin hangs from
proc tap_of { inst } {
  set iterm [$inst findITerm CLK]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    if { [regexp {^(clk_tap_\w+|reg_clk_tap)$} [$driver getName]] } {
      return [$driver getName]
    }
    set iterm [$driver findITerm CLK]
    if { $iterm eq "NULL" } {
      set iterm [$driver findITerm A]
    }
    if { $iterm eq "NULL" } {
      return ""
    }
  }
  return ""
}

# Return a pin's clock arrival at one corner, midway between early and late
proc arrival { pin corner } {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if { [regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  error "no rising clock arrival at [get_full_name $pin]"
}

# Return the mean of a list
proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Return the flops behind each tap
proc tap_flops {} {
  set flops [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match SDF* [[$inst getMaster] getName]] } {
      set tap [tap_of $inst]
      if { $tap ne "" } {
        dict lappend flops $tap [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $flops
}

# Return a partition's mean register clock arrival behind its clock pin at a corner
#
# The file beside the views gives the mean measured on the partition's routed
# layout. Without it the mid-point of the view's clock tree paths stands in,
# which an outlying branch can move by tens of ps.
proc partition_insertion { master corner } {
  foreach lib $::env(SLOW_LIB_FILES) {
    if { [file tail $lib] eq "${master}_slow.lib" } {
      set views [file dirname $lib]
    }
  }
  set path [file join $views $master.clock.txt]
  if { [file exists $path] } {
    set file [open $path]
    foreach line [split [read $file] "\n"] {
      if { [lindex $line 0] eq $corner } {
        close $file
        return [lindex $line 1]
      }
    }
    close $file
  }
  puts "Clock alignment: no mean for $corner in $path, the view's mid-point stands in"
  set file [open [file join $views ${master}_$corner.lib]]
  set text [read $file]
  close $file
  regexp {min_clock_tree_path;.*?values\("([^,"]+)[,"]} $text -> early
  regexp {max_clock_tree_path;.*?values\("([^,"]+)[,"]} $text -> late
  return [expr { ($early + $late) / 2.0 }]
}

# The flow sources this file inside a procedure, so the procedures here share
# the partitions, their insertions and the trim table as globals
set ::partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend ::partitions $inst
  }
}
foreach inst $::partitions {
  foreach corner {slow fast} {
    set ::insertion([$inst getName],$corner) [partition_insertion [[$inst getMaster] getName] $corner]
  }
}

# Return each tap's level at a corner: the mean arrival at its top registers,
# or at its partition's registers where it has none, and the partitions' own
proc levels { corner } {
  estimate_parasitics -placement
  set levels [dict create]
  dict for {tap pins} [tap_flops] {
    dict set levels $tap [mean [lmap pin $pins { arrival $pin $corner }]]
  }
  foreach inst $::partitions {
    set name [$inst getName]
    set time [expr { [arrival [get_pins $name/clk] $corner] + $::insertion($name,$corner) }]
    dict set levels $name $time
    if { ![dict exists $levels clk_tap_[string map {u_ ""} $name]] } {
      dict set levels clk_tap_[string map {u_ ""} $name] $time
    }
  }
  return $levels
}

# Insert a buffer in front of clock pins of one net, at the first pin, and keep
# the new cell and net as they are
#
# A stage of the trunk, or a trim cell already in place, stays untouched after
# the cut too.
proc delay_pins { pins master name } {
  set net [get_nets -of_objects [lindex $pins 0]]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  set kept [string match *_tap* [get_full_name $driver]]
  foreach cell [concat $driver [get_cells -of_objects $pins]] {
    if { [string match *_tap* [get_full_name $cell]] } {
      set kept 1
    }
  }
  if { $kept || [string match *_clock_delay* [get_full_name $driver]] } {
    set kept 1
    unset_dont_touch $net
  }
  foreach cell [get_cells -of_objects $pins] {
    if { [string match *_tap* [get_full_name $cell]] } {
      unset_dont_touch $cell
    }
  }
  set box [[[ord::get_db_block] findITerm [get_full_name [lindex $pins 0]]] getBBox]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $micron }] \
                     [expr { ([$box yMin] + [$box yMax]) / 2.0 / $micron }]]
  set buffer [insert_buffer -buffer_cell $master -load_pins $pins -buffer_name $name -net_name $name \
                -location $location]
  set_dont_touch $buffer
  set_dont_touch [get_nets -of_objects [lindex $pins 0]]
  if { $kept } {
    set_dont_touch $net
  }
  foreach cell [get_cells -of_objects $pins] {
    if { [string match *_tap* [get_full_name $cell]] } {
      set_dont_touch $cell
    }
  }
}

# Measure the delay that each trim cell adds in front of a tap at SS
#
# The trims below pick whole BUFx4 steps and one sized cell from this table,
# so that a tap lands within a few ps of its aim rather than within a step.
set ::trim_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The west tap, or reg_clk's tap of the same stages where the west column has
# no clk register and so no tap
set probe [get_pins [expr { [llength [get_cells -quiet clk_tap_west]] ? "clk_tap_west/A" : "reg_clk_tap/A" }]]
estimate_parasitics -placement
set before [arrival $probe slow]
foreach master $::trim_cells {
  begin_trial
  delay_pins $probe $master trim_probe
  estimate_parasitics -placement
  set ::trim_delay($master) [expr { [arrival $probe slow] - $before }]
  end_trial -undo
}
puts "Clock alignment: trim delays at SS [lmap master $::trim_cells { format %s=%.1f $master $::trim_delay($master) }]"

# Return the trim cells, whole BUFx4 steps and one sized cell, that come closest to a delay
proc trim_for { delay } {
  set step $::trim_delay(BUFx4_ASAP7_75t_L)
  set steps [expr { max(0, int(floor($delay / $step)) - 1) }]
  set best [list [expr { abs($delay) }] {}]
  foreach count [list $steps [expr { $steps + 1 }]] {
    foreach master [concat {{}} $::trim_cells] {
      set total [expr { $count * $step + ($master eq "" ? 0.0 : $::trim_delay($master)) }]
      if { abs($delay - $total) < [lindex $best 0] } {
        set cells [lrepeat $count BUFx4_ASAP7_75t_L]
        if { $master ne "" } {
          lappend cells $master
        }
        set best [list [expr { abs($delay - $total) }] $cells]
      }
    }
  }
  return [lindex $best 1]
}

# Bring each partition's registers level with the top registers of its tap
#
# A partition that leads is delayed at its clock pin. Where the partition lags,
# the top registers of its tap are delayed instead, behind one buffer that takes
# every other load of the tap's net. A tap without top registers of its own
# needs neither.
set levels [levels slow]
foreach inst $::partitions {
  set name [$inst getName]
  set tap clk_tap_[string map {u_ ""} $name]
  set pin [get_pins $name/clk]
  set lead [expr { [dict get $levels $tap] - [dict get $levels $name] }]
  if { [dict get $levels $tap] == [dict get $levels $name] } {
    continue
  }
  if { $lead >= 0 } {
    set cells [trim_for $lead]
    set pins [list $pin]
  } else {
    set cells [trim_for [expr { -$lead }]]
    set pins [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    set pins [lsearch -all -inline -not -exact $pins $pin]
  }
  foreach master $cells {
    delay_pins $pins $master ${name}_clock_delay
    set pins [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == input"]
  }
  puts [format "Clock alignment: %s leads its tap by %.1f ps, %d cells on the %s side" $name $lead \
          [llength $cells] [expr { $lead >= 0 ? "partition" : "top" }]]
}

# Delay every tap whose level leads the latest, at the tap's input, which its
# partition and its top registers share, in two rounds
#
# The west column and reg_clk have no partition to wait for, so their taps take
# the longest trims, each of the same cells. The aim stays at the first round's
# latest tap, since a trim can overshoot it.
set levels [levels slow]
set aim [tcl::mathfunc::max {*}[dict values [dict filter $levels key *tap*]]]
for { set round 0 } { $round < 2 } { incr round } {
  puts "Clock alignment round $round at SS, aim [format %.1f $aim]:\
    [dict map {key time} $levels { format %.1f $time }]"
  dict for {tap time} [dict filter $levels key *tap*] {
    foreach master [trim_for [expr { $aim - $time }]] {
      delay_pins [get_pins $tap/A] $master ${tap}_trim
    }
  }
  set levels [levels slow]
}

# Report the levels at both corners, and hold between reg_clk and clk before repair
foreach corner {slow fast} {
  set levels [levels $corner]
  set top [mean [lmap pin [concat {*}[dict values [tap_flops]]] { arrival $pin $corner }]]
  puts "Clock alignment at $corner: [dict map {key time} $levels { format %.1f $time }]"
  puts [format "Clock alignment at %s: top registers %.1f, partitions %s" $corner $top \
          [lmap inst $::partitions { format %.1f [dict get $levels [$inst getName]] }]]
  if { [dict exists $levels clk_tap_west] } {
    puts [format "Clock alignment at %s: reg_clk tap against the west tap %+.1f ps" $corner \
            [expr { [dict get $levels reg_clk_tap] - [dict get $levels clk_tap_west] }]]
  }
}
foreach corner {slow fast} {
  foreach {from to} {reg_clk clk clk reg_clk} {
    report_checks -path_delay min -scenes $corner -from [all_registers -clock $from -clock_pins] \
      -to [all_registers -clock $to -data_pins] -format end -group_path_count 1 -digits 1
  }
}

# Keep a buffer between each data input and its logic
#
# Repair moved gates of the hwb_ready path onto the port net itself, which
# leaves the port with no buffer. Buffer each such input again and keep its
# net untouched from here on.
foreach port [all_inputs -no_clocks] {
  set net [get_nets -of_objects $port]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set bare 0
  foreach pin $loads {
    if { ![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]] } {
      set bare 1
    }
  }
  if { $bare } {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net -buffer_name port_buffer -net_name port_buffer
    puts "Port buffer: [get_full_name $port]"
  }
  set_dont_touch $net
}

source [file join [file dirname [info script]] port_clock.tcl]

source [file join [file dirname [info script]] .. common repair_cts.tcl]
