# rdm_front functional constraints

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

# Demapper beats
set_input_delay {*}$core -max $outside_in [get_ports {llr_valid llr_data*}]
set_input_delay {*}$core -min 0 [get_ports {llr_valid llr_data*}]
set_output_delay {*}$core -max $outside_out [get_ports llr_credit]
set_output_delay {*}$core -min 0 [get_ports llr_credit]

# Descriptors
set descriptor [get_ports {desc_valid desc_e* desc_qm* desc_rv* desc_bg desc_zc* desc_ncb* desc_filler* desc_ndi desc_sbuf* desc_tb_last}]
set_input_delay {*}$core -max $outside_in $descriptor
set_input_delay {*}$core -min 0 $descriptor
set_output_delay {*}$core -max $outside_out [get_ports desc_credit]
set_output_delay {*}$core -min 0 [get_ports desc_credit]

# Code-block headers
set_input_delay {*}$core -max $outside_in [get_ports desc_cb_credit]
set_input_delay {*}$core -min 0 [get_ports desc_cb_credit]
set_output_delay {*}$core -max $outside_out [get_ports {desc_cb_valid desc_cb_hdr*}]
set_output_delay {*}$core -min 0 [get_ports {desc_cb_valid desc_cb_hdr*}]

# Combine stream
set_input_delay {*}$core -max $outside_in [get_ports cmb_grant]
set_input_delay {*}$core -min 0 [get_ports cmb_grant]
set_output_delay {*}$core -max $outside_out [get_ports {cmb_rdy cmb_valid cmb_data*}]
set_output_delay {*}$core -min 0 [get_ports {cmb_rdy cmb_valid cmb_data*}]

# Status
set_output_delay {*}$core -max $outside_out [get_ports sts_busy]
set_output_delay {*}$core -min 0 [get_ports sts_busy]
