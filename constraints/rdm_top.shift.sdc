# rdm_top scan shift constraints

# Scan clocks
# The tester drives clk and reg_clk with one edge-aligned scan clock. Each port keeps its own tree as a clock of
# its own, so that the register file's ports count from the reg_clk registers, as they do in func.
create_clock -name scan_clk -period 5000 [get_ports clk]
create_clock -name scan_reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 22 [get_clocks {scan_clk scan_reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk scan_reg_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk reg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Ports of the core clock
# scan_en is left free, so that this mode times its change after the last shift edge to every SE pin and
# clock gate test enable, within the same budget as the other pins
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]
set register_ports [get_ports {s_axil_* reg_rst_n scan_in[1] scan_out[1]}]
set core_inputs [delete_from_list [all_inputs -no_clocks] $register_ports]
set core_outputs [delete_from_list [all_outputs] $register_ports]
set_input_delay {*}$shift -max 1500 $core_inputs
set_input_delay {*}$shift -min 0 $core_inputs
set_output_delay {*}$shift -max 1500 $core_outputs
set_output_delay {*}$shift -min 0 $core_outputs

# Ports of the register clock
set register_shift [at_mean_arrival scan_reg_clk]
set register_inputs [get_ports -filter "direction == input" {s_axil_* reg_rst_n scan_in[1]}]
set register_outputs [get_ports -filter "direction == output" {s_axil_* scan_out[1]}]
set_input_delay {*}$register_shift -max 1500 $register_inputs
set_input_delay {*}$register_shift -min 0 $register_inputs
set_output_delay {*}$register_shift -max 1500 $register_outputs
set_output_delay {*}$register_shift -min 0 $register_outputs
