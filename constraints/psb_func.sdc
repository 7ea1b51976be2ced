# clk
create_clock -name clk -period 869 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM macros (256x64, or 256x128 in the wide-memory derivative) have a typical view only, so they carry twice
# the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# test mode
# scan_en is held low in functional operation: it selects the scan path of every flop and forces every clock gate open
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# crossbar, north edge
set xbar_inputs [get_ports {xbar_in_valid xbar_in_tag[*] xbar_in_data[*]}]
set_input_delay {*}$outside -max 470 $xbar_inputs
set_input_delay {*}$outside -min 0 $xbar_inputs
set_output_delay {*}$outside -max 470 [get_ports xbar_in_ready]
set_output_delay {*}$outside -min 0 [get_ports xbar_in_ready]

# epilogue, south edge
set_input_delay {*}$outside -max 380 [get_ports epi_out_ready]
set_input_delay {*}$outside -min 0 [get_ports epi_out_ready]
set epi_outputs [get_ports {epi_out_valid epi_out_tag[*] epi_out_data[*]}]
set_output_delay {*}$outside -max 380 $epi_outputs
set_output_delay {*}$outside -min 0 $epi_outputs

# broadcast bus, west in and east out
set bcast_inputs [get_ports {bcast_in_valid bcast_in_data[*]}]
set_input_delay {*}$outside -max 340 $bcast_inputs
set_input_delay {*}$outside -min 0 $bcast_inputs
set bcast_outputs [get_ports {bcast_out_valid bcast_out_data[*]}]
set_output_delay {*}$outside -max 340 $bcast_outputs
set_output_delay {*}$outside -min 0 $bcast_outputs

# reset, error report and scan
set other_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 470 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set other_outputs [get_ports {err_valid err_code[*] scan_out[*]}]
set_output_delay {*}$outside -max 470 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
