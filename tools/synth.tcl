# gatesyn synthesis of one level

# Take the level, its SDC, the output folder and the sources from the command line
lassign $argv level sdc out_dir
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

# Pin the threads, four unless SYNTH_THREADS says otherwise
set threads 4
if {[info exists ::env(SYNTH_THREADS)]} {
  set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads
puts "synth: $level, [llength $sources] sources, $sdc, $threads threads"

# Read the slow corner, LVT first
foreach vt {LVT RVT SLVT} {
  read_liberty [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}

# Read the SRAM last, because the first library sets the units
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Read the layout views and wire values for the estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [lmap vt {L R SL} { set _ $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# Lengthen register paths by 5% beyond the SDC's derates, as room for what placement loses
set_layout_estimate -figures {derate 0.05}

# Bar the platform's weak cells, scan flops and clock gates, and every flop without an SDFH twin
# Scan flops are swapped in after the floorplan, and clock gates come only from the RTL's wrapper.
# Flops stay LVT, the primary threshold, so that the swap and the clock tree see one flavour.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL}

# Keep every register of the RTL, with its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources, leaving the hardened partitions as black boxes
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $module
  }
}
read_rtl -top $level {*}$boxes $sources
read_sdc -read_dir /opt/signoff $sdc

# Count port budgets from the registers' clock edge, as sign-off counts them from the mean arrival
set_clock_latency 0 [all_clocks]

# Keep the instantiated clock gates, also those that are always on
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Synthesize, keeping the stages for the equivalence check
synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/$level.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 50 -format end > $out_dir/endpoints.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_check_types > $out_dir/electrical.txt

# Count the threshold-voltage mix
array set vt_count {L 0 R 0 SL 0 other 0}
set total 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    set vt other
  }
  incr vt_count($vt)
  incr total
}
set counts [open $out_dir/vt.txt w]
foreach vt {L R SL other} {
  puts $counts [format "%-6s %7d %6.2f%%" $vt $vt_count($vt) [expr {100.0 * $vt_count($vt) / max($total, 1)}]]
}
puts $counts [format "%-6s %7d" total $total]
close $counts
set slvt [expr {100.0 * $vt_count(SL) / max($total, 1)}]
puts "synth: $total cells, SLVT [format %.2f $slvt]%, ideal-clock slack before buffering [format %.1f [worst_slack]] ps"

# Warn where SLVT passes the specification's share of a level
if {$slvt > 25.0} {
  flow_warning "SLVT is [format %.2f $slvt]% of the cells, over 25%"
}
