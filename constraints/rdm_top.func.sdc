# rdm_top functional constraints

# Core and register clocks
# reg_clk is edge-aligned with clk at half its rate, so paths between the two are timed as ordinary synchronous paths.
create_clock -name clk -period 740.7 [get_ports clk]
create_clock -name reg_clk -period 1481.4 [get_ports reg_clk]
set_clock_uncertainty -setup 22 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

if {[info exists ::env(SIGNOFF_MODE)]} {
  # Hold scan_en low in sign-off, because it stays low in functional operation and changes only under the
  # scan clock, where the shift constraints time it. The flow leaves it free, so that repair also sees the
  # shift paths.
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk reg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Demapper LLRs
set_input_delay {*}$core -max 330 [get_ports -filter "direction == input" llr_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" llr_*]
set_output_delay {*}$core -max 330 [get_ports -filter "direction == output" llr_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" llr_*]

# HARQ load
set_input_delay {*}$core -max 370 [get_ports -filter "direction == input" hld_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" hld_*]
set_output_delay {*}$core -max 370 [get_ports -filter "direction == output" hld_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" hld_*]

# Descriptors
set_input_delay {*}$core -max 300 [get_ports -filter "direction == input" desc_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" desc_*]
set_output_delay {*}$core -max 300 [get_ports -filter "direction == output" desc_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" desc_*]

# Decoder
set_input_delay {*}$core -max 300 [get_ports -filter "direction == input" dec_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" dec_*]
set_output_delay {*}$core -max 300 [get_ports -filter "direction == output" dec_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" dec_*]

# HARQ writeback
set_input_delay {*}$core -max 370 [get_ports -filter "direction == input" hwb_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" hwb_*]
set_output_delay {*}$core -max 370 [get_ports -filter "direction == output" hwb_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" hwb_*]

# Core reset, scan enable and the scan chains on clk
# Scan bit 1 is the register file's chain and counts from reg_clk below.
set core_scan_in [delete_from_list [get_ports scan_in*] [get_ports {scan_in[1]}]]
set core_scan_out [delete_from_list [get_ports scan_out*] [get_ports {scan_out[1]}]]
set_input_delay {*}$core -max 300 [concat [get_ports {rst_n scan_en}] $core_scan_in]
set_input_delay {*}$core -min 0 [concat [get_ports {rst_n scan_en}] $core_scan_in]
set_output_delay {*}$core -max 300 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

if {![info exists ::env(SIGNOFF_MODE)]} {
  # Give the scan_en tree four core cycles in the flow. scan_en changes only under the 5000 ps scan clock,
  # where the shift constraints time it against 3478 ps.
  # The hold cycles count in the capture clock, as the setup cycles do, so that the reg_clk flops keep their
  # hold edge at the launch edge.
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  set_multicycle_path -hold -end 3 -from [get_ports scan_en]
}

# Scan data in functional mode
# scan_in reaches only SI pins, which scan_en = 0 deselects: the equivalence proofs of every level with scan_en
# held at 0 find no register that depends on it. scan_out carries chain data only in shift, where the shift
# constraints time both. The partitions' timing views keep their SI arcs whatever scan_en is, and the wire to
# u_slice3 alone takes most of a cycle, so these paths get two cycles in func. A false path would leave the
# first flop of each chain with no timed path.
set_multicycle_path -setup 2 -from [get_ports scan_in*]
set_multicycle_path -hold 1 -from [get_ports scan_in*]
set_multicycle_path -setup 2 -to [get_ports scan_out*]
set_multicycle_path -hold 1 -to [get_ports scan_out*]

# AXI4-Lite
set_input_delay {*}$register -max 660 [get_ports -filter "direction == input" s_axil_*]
set_input_delay {*}$register -min 0 [get_ports -filter "direction == input" s_axil_*]
set_output_delay {*}$register -max 660 [get_ports -filter "direction == output" s_axil_*]
set_output_delay {*}$register -min 0 [get_ports -filter "direction == output" s_axil_*]

# Register reset and the reg_clk chain
set_input_delay {*}$register -max 300 [get_ports {reg_rst_n scan_in[1]}]
set_input_delay {*}$register -min 0 [get_ports {reg_rst_n scan_in[1]}]
set_output_delay {*}$register -max 300 [get_ports {scan_out[1]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[1]}]
