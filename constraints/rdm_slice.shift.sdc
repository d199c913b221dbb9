# rdm_slice scan shift constraints

# Scan clock
create_clock -name scan_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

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
set_load 5 [all_outputs]

# Every pin in shift
# scan_en is left free, so that this mode times its change after the last shift edge to every SE pin and
# clock gate test enable, within the same budget as the other pins
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]
set_input_delay {*}$shift -max 1500 [all_inputs -no_clocks]
set_input_delay {*}$shift -min 0 [all_inputs -no_clocks]
set_output_delay {*}$shift -max 1500 [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]
