# rdm_slice functional constraints

# Core clock
create_clock -name clk -period 740.7 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# Derate the SRAM by 10%, since it has only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# Load every output as the top's wire and first tap do: 15.7 fF at most where the tap is within the 60 um that its budget allows
set_load 16 [all_outputs]

# Pin budgets from the registers' mean clock arrival
# Each pin is registered here and again at the top's tap. Of the cycle less uncertainty (718.7 ps), the top's
# side keeps 420 ps of an input path and 390 ps of an output path.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set outside_in 420
set outside_out 390

# Reset and scan
set_input_delay {*}$core -max $outside_in [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$core -max $outside_out [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

if {![info exists ::env(SIGNOFF_MODE)]} {
  # Give the scan_en tree four core cycles in the flow. scan_en changes only under the 5000 ps scan clock,
  # where the shift constraints time it against 3478 ps.
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  set_multicycle_path -hold 3 -from [get_ports scan_en]
}

# Combine stream
set_input_delay {*}$core -max $outside_in [get_ports {cmb_valid cmb_head cmb_data*}]
set_input_delay {*}$core -min 0 [get_ports {cmb_valid cmb_head cmb_data*}]
set_output_delay {*}$core -max $outside_out [get_ports cmb_credit]
set_output_delay {*}$core -min 0 [get_ports cmb_credit]

# HARQ load
set_input_delay {*}$core -max $outside_in [get_ports {hld_valid hld_last hld_data*}]
set_input_delay {*}$core -min 0 [get_ports {hld_valid hld_last hld_data*}]

# Decoder drain
set_input_delay {*}$core -max $outside_in [get_ports dec_grant]
set_input_delay {*}$core -min 0 [get_ports dec_grant]
set_output_delay {*}$core -max $outside_out [get_ports {dec_valid dec_first dec_last dec_data*}]
set_output_delay {*}$core -min 0 [get_ports {dec_valid dec_first dec_last dec_data*}]

# HARQ writeback
set_output_delay {*}$core -max $outside_out [get_ports {hwb_valid hwb_first hwb_last hwb_data*}]
set_output_delay {*}$core -min 0 [get_ports {hwb_valid hwb_first hwb_last hwb_data*}]

# Status
set_output_delay {*}$core -max $outside_out [get_ports {sts_drain_rdy sts_done}]
set_output_delay {*}$core -min 0 [get_ports {sts_drain_rdy sts_done}]
