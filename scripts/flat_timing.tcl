# Flat timing of the top with its partitions

set platform /opt/orfs/flow/platforms/asap7
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set inputs $::env(FLAT_INPUTS)
set out $::env(FLAT_OUT)
set partitions {u_front rdm_front u_slice0 rdm_slice u_slice1 rdm_slice u_slice2 rdm_slice u_slice3 rdm_slice}
file mkdir $out
set name ${mode}_$corner

# Read this corner's cells and the SRAM
set tag [dict get {slow SS fast FF} $corner]
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${tag}_nldm_{211120,220122,220123}.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Link the top with the partitions' netlists in place of their views
set top_netlist $inputs/rdm_top/netlist.v
if {[info exists ::env(FLAT_TOP_NETLIST)]} {
  set top_netlist $::env(FLAT_TOP_NETLIST)
}
read_verilog $top_netlist
read_verilog $inputs/rdm_front/netlist.v
read_verilog $inputs/rdm_slice/netlist.v
link_design -hier rdm_top

# Find partition pins that the top leaves open or undriven
set open {}
foreach {instance level} $partitions {
  foreach pin [get_pins $instance/*] {
    set net [get_property $pin net]
    if {$net eq "" || $net eq "NULL"} {
      lappend open [get_full_name $pin]
    } elseif {[get_property $pin direction] eq "input"} {
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      set sources [get_ports -quiet -of_objects $net -filter "direction == input"]
      if {![llength $drivers] && ![llength $sources]} {
        lappend open [get_full_name $pin]
      }
    }
  }
}
puts "flat: [llength $open] partition pins open or undriven at the top"

# Read each level's parasitics, a partition's once for each of its instances
read_spef $inputs/rdm_top/parasitics.spef
foreach {instance level} $partitions {
  read_spef -path $instance $inputs/$level/parasitics.spef
}
with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation
set partial 0
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial

# Constrain the top as sign-off does in this mode
set sdc constraints/rdm_top.$mode.sdc
if {[info exists ::env(FLAT_SDC)]} {
  set sdc $::env(FLAT_SDC)
}
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Derate the SRAMs by 10%, as the partitions' own constraints do, since the top's constraints name no SRAM
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Untimed endpoints
check_setup -verbose -unconstrained_endpoints > $out/unconstrained_$name.txt
set untimed 0
set first_untimed ""
set listing [open $out/unconstrained_$name.txt]
foreach line [split [read $listing] "\n"] {
  if {[string match "  *" $line]} {
    incr untimed
    if {$first_untimed eq ""} {
      set first_untimed [string trim $line]
    }
  }
}
close $listing

# Worst slack and total negative slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $out/paths_${name}_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $out/paths_${name}_hold.txt

# Worst path between registers into and out of each partition, at setup and at hold
set launch [all_registers -clock_pins]
set capture [all_registers -data_pins]

# Slack between registers alone
#
# The port budgets count from the mean clock arrival at the registers, and here
# that mean takes in the partitions' registers too, so port paths are judged by
# the top's own sign-off, where the mean is that of the top's registers.
set internal {}
foreach {side} {max min} {
  set worst 0.0
  set total 0.0
  set found 0
  foreach path [find_timing_paths -from $launch -to $capture -path_delay $side -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0.0] {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    if {!$found || $slack < $worst} {
      set worst $slack
    }
    set found 1
  }
  if {!$found} {
    set worst [lindex [find_timing_paths -from $launch -to $capture -path_delay $side -group_path_count 1] 0]
    set worst [expr {$worst eq "" ? 0.0 : [get_property $worst slack]}]
  }
  lappend internal $worst $total
}
lassign $internal register_setup_wns register_setup_tns register_hold_wns register_hold_tns
puts [format "flat: %s %s between registers: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f; all paths with ports: setup %.1f, hold %.1f" \
  $mode $corner $register_setup_wns $register_setup_tns $register_hold_wns $register_hold_tns $setup_wns $hold_wns]
set crossings {}
foreach {instance level} $partitions {
  foreach direction {input output} {
    set pins {}
    foreach pin [get_pins $instance/*] {
      if {[get_property $pin direction] eq $direction && [get_property $pin name] ne "clk"} {
        lappend pins $pin
      }
    }
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -from $launch -through $pins -to $capture -path_delay $side -group_path_count 1]
      if {![llength $ends]} {
        lappend crossings [list $check $instance $direction none "" ""]
        continue
      }
      set end [lindex $ends 0]
      lappend crossings [list $check $instance $direction [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
}

# Clock arrival at the registers of each level, midway between early and late
set arrivals {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match fakeram* $cell] || [string match ICG* $cell]} continue
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} continue
    set group top
    regexp {^(u_front|u_slice[0-3])/} [get_full_name $pin] -> group
    dict lappend arrivals "$clock_name $group" [expr {($early + $late) / 2.0}]
  }
}
set clocks [open $out/clock_$name.txt w]
puts $clocks [format "%-8s %-9s %7s %8s %8s %8s" clock level count min mean max]
dict for {key times} $arrivals {
  lassign $key clock_name group
  set sum [tcl::mathop::+ {*}$times]
  puts $clocks [format "%-8s %-9s %7d %8.1f %8.1f %8.1f" $clock_name $group [llength $times] \
    [tcl::mathfunc::min {*}$times] [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}
close $clocks

# Write the row of this session and the worst crossings
set summary [open $out/summary_$name.txt w]
puts $summary [format "%-6s %-6s %9.1f %10.1f %9.1f %10.1f %13d %9d %11.1f %10.1f" $mode $corner $register_setup_wns $register_setup_tns $register_hold_wns $register_hold_tns $untimed [llength $open] $setup_wns $hold_wns]
close $summary
set detail [open $out/crossings_$name.txt w]
foreach crossing [lsort -real -index 3 [lsearch -all -inline -not -index 3 $crossings none]] {
  lassign $crossing check instance direction slack start end
  puts $detail [format "%-6s %-6s %-5s %-8s %-6s %8.1f  %s -> %s" $mode $corner $check $instance $direction $slack $start $end]
}
foreach crossing [lsearch -all -inline -index 3 $crossings none] {
  lassign $crossing check instance direction
  puts $detail [format "%-6s %-6s %-5s %-8s %-6s %8s" $mode $corner $check $instance $direction "no path"]
}
close $detail

# Refuse negative slack, untimed endpoints, open pins and nets whose levels' parasitics do not join
set faults {}
if {$register_setup_wns < 0} { lappend faults "setup WNS [format %.1f $register_setup_wns] ps between registers" }
if {$register_hold_wns < 0} { lappend faults "hold WNS [format %.1f $register_hold_wns] ps between registers" }
if {$untimed > 0} { lappend faults "$untimed unconstrained endpoints, first $first_untimed" }
if {[llength $open]} { lappend faults "[llength $open] partition pins open or undriven, first [lindex $open 0]" }
if {$partial > 0} { lappend faults "$partial drivers with parasitics in part only" }
if {[llength $faults]} {
  puts "flat: FAIL $mode $corner: [join $faults {, }]"
  exit 1
}
puts "flat: PASS $mode $corner"
