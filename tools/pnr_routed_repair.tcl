# Timing repair on the routed wires

# First grow the drivers of clock nets whose slew comes near the limit, which
# laypnr's repair leaves alone, so that the repair below sees the new clock
source [file join [file dirname [info script]] pnr_clock_slew_guard.tcl]

# Repair setup and hold again on extracted parasitics, at both corners
#
# Hold repaired to 10 ps on placement estimates came out at 0.5 ps in sign-off,
# and flat timing at the top reads a partition's hold a few picoseconds worse
# than the partition alone. Repairing here keeps the margin on real wires.
#
# A level may ask for a setup margin as well (ROUTED_SETUP_MARGIN, ps), where
# sign-off, timing through the partitions' views, reads a path a little worse
# than the flow does.
# Such a level also takes rounds of any gain, since a margin of a few ps on one
# path is a small gain.
set setup_margin [expr { [info exists ::env(ROUTED_SETUP_MARGIN)] ? $::env(ROUTED_SETUP_MARGIN) : 0 }]
set gains [expr { $setup_margin > 0 ? "-all_gains" : "" }]

# A level may read its constraints again on the extracted wires before each
# repair (ROUTED_READ_SDC), so that its port budgets count from the register
# that the flow gate and sign-off choose as the mean clock arrival on the
# routed layout. The choice made after the tree, on placement estimates,
# stays in force otherwise; at the top it was a register whose clock arrives
# 20 ps before the one that the flow gate chose, which hid a setup miss of
# 14.4 ps on the input ports. Repair itself can move the choice to a register
# on another branch of the tree, so the constraints are read again after each
# repair, up to three repairs, until the layout meets them as read; the last
# reading is printed, and the flow gate judges the result.
set read_sdc [expr { [info exists ::env(ROUTED_READ_SDC)] && $::env(ROUTED_READ_SDC) }]
set passes [expr { $read_sdc ? 3 : 1 }]
for { set pass 1 } { $pass <= $passes + $read_sdc } { incr pass } {
  if { $read_sdc } {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set ::clock_tree_built 1
    read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
    set_propagated_clock [all_clocks]
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts [format "routed repair: constraints read on the extracted wires before pass %d: setup %.1f, hold %.1f" \
            $pass $setup $hold]
    if { $pass > $passes || ($pass > 1 && $setup >= 0 && $hold >= 0) } {
      break
    }
  }
  repair_routed_timing -setup_margin $setup_margin -hold_margin 10 {*}$gains \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
}
