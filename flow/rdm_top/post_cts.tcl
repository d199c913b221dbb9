# Top clock alignment and repair

# Return the mean clock arrival at the flops of a clock
proc mean_flop_arrival { clock } {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if { [string match SDF* $master] || [string match DFF* $master] } {
      set total [expr { $total + [get_property $pin arrival_max_rise] }]
      incr count
    }
  }
  return [expr { $count > 0 ? $total / $count : 0.0 }]
}

# Return a partition's clock insertion at SS from its timing view: the mean of
# its shortest and longest clock tree paths at the smallest input slew
proc view_insertion { master } {
  foreach lib $::env(SLOW_LIB_FILES) {
    if { [file tail $lib] eq "${master}_slow.lib" } {
      set file [open $lib]
      set text [read $file]
      close $file
      regexp {min_clock_tree_path;.*?values\("([^,"]+)[,"]} $text -> early
      regexp {max_clock_tree_path;.*?values\("([^,"]+)[,"]} $text -> late
      return [expr { ($early + $late) / 2.0 }]
    }
  }
  error "no slow timing view of $master"
}

# Delay each partition's clock pin until its registers see the edge, on
# average, when the top's clk registers do
#
# The tree builder aligns a partition's latest registers with the top's, so
# its port registers, near the middle of its tree, would lead the top's by
# 40 to 60 ps, past the 37 ps that flat timing allows between the levels.
estimate_parasitics -placement
set target [mean_flop_arrival clk]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set name [$inst getName]
  set insertion [view_insertion [$master getName]]
  set pin [get_pins $name/clk]
  set delays 0
  while { [get_property $pin arrival_max_rise] + $insertion < $target - 13.0 && $delays < 8 } {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
                  -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
    set_dont_touch $buffer
    estimate_parasitics -placement
    incr delays
  }
  puts [format "Clock alignment: %s registers at %.1f after %d buffers" $name \
          [expr { [get_property $pin arrival_max_rise] + $insertion }] $delays]
}

# Delay the reg_clk tree at its root until its registers see the edge when the
# clk registers do
#
# The two clocks are edge-aligned at the pins and timed as synchronous. The clk
# registers wait behind the partitions' insertion delay (about 0.7 ns at SS),
# while the reg_clk tree of 60 registers is a few buffers deep. Without the
# delay every path between the two domains needs about 0.6 ns of hold padding.
#
# The placement estimate puts the clk tree about 40 ps later and the delay chain
# about 10 ps earlier than the extracted layout does. The chain gains less than
# the clk tree from SS to FF (0.58 against 0.62), so it aims 20 ps late at SS to
# stand about 14 ps early at FF, which keeps the hold padding of the paths from
# the register file into the core small.
estimate_parasitics -placement
set estimate_lead 30.0
set target [expr { [mean_flop_arrival clk] - $estimate_lead }]
set root_location [[[ord::get_db_block] findBTerm reg_clk] getFirstPinLocation]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set location [list [expr { [lindex $root_location 1] / double($micron) + 5.0 }] \
                   [expr { [lindex $root_location 2] / double($micron) }]]
set delays 0
while { [mean_flop_arrival reg_clk] < $target - 10.0 && $delays < 80 } {
  set root [get_nets -of_objects [get_ports reg_clk]]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $root -location $location \
                -buffer_name reg_clk_delay -net_name reg_clk_delay]
  set_dont_touch $buffer
  estimate_parasitics -placement
  incr delays
}
puts [format "Clock alignment: clk registers at %.1f, reg_clk registers at %.1f after %d buffers" \
        [mean_flop_arrival clk] [mean_flop_arrival reg_clk] $delays]

# Pad the register file's read data with three buffers
#
# Status registers on clk reach the read-data registers through two gates.
# The two trees share no clock path, so the 5% derates alone take about 65 ps
# of hold at SS, where the repair left these paths, while setup into these
# registers has over 200 ps to spare.
foreach pin [get_pins -filter "lib_pin_name == D" u_axil.s_axil_rdata*/*] {
  for { set pad 0 } { $pad < 3 } { incr pad } {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
                  -buffer_name read_data_pad -net_name read_data_pad]
    set_dont_touch $buffer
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

source [file join [file dirname [info script]] .. common repair_cts.tcl]
