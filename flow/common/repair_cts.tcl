# Timing repair behind the clock tree

# Read the constraints again with the tree built, so that port budgets count
# from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Order each scan chain along the tree before any repair sees the shift links
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
