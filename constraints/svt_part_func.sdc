# ============================================================================
# svt_part_func.sdc  Partition constraints, functional mode
# ============================================================================

set_units -time ps -capacitance fF

# ---------------------------------------------------------------- clock

set clock_period       1000.0
set setup_uncertainty    30.0
set hold_uncertainty      8.0

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks clk]

# ---------------------------------------------------------------- variation

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# ---------------------------------------------------------------- mode

# Functional mode: scan is off, so shift paths and the clock gates'
# test enable take no part.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- port environment

set port_driver  BUFx4_ASAP7_75t_R
set port_load    10.0

set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

# ---------------------------------------------------------------- port budgets

# Budgets count from the mean clock arrival at the registers, so one set
# holds for every placement of the partition.
set input_delay_max    400.0
set input_delay_min     30.0
set output_delay_max   400.0
set output_delay_min     0.0
set ready_delay_max    400.0
set ready_delay_min     30.0
set scan_delay_max     400.0
set scan_delay_min      30.0

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Tone and calibration interface
set tone_inputs [get_ports {ti_valid ti_data[*] ti_cal[*]}]
set_input_delay  {*}$outside -max $input_delay_max $tone_inputs
set_input_delay  {*}$outside -min $input_delay_min $tone_inputs
set_output_delay {*}$outside -max $output_delay_max [get_ports ti_credit]
set_output_delay {*}$outside -min $output_delay_min [get_ports ti_credit]

# Vector interface
set vector_outputs [get_ports {vo_valid vo_data[*]}]
set_output_delay {*}$outside -max $output_delay_max $vector_outputs
set_output_delay {*}$outside -min $output_delay_min $vector_outputs
set_input_delay  {*}$outside -max $ready_delay_max [get_ports vo_ready]
set_input_delay  {*}$outside -min $ready_delay_min [get_ports vo_ready]

# Control, reset and status
set control_inputs [get_ports {cfg_enable cfg_mu[*] cfg_flush cfg_flush_mask[*] rst_n}]
set_input_delay  {*}$outside -max $input_delay_max $control_inputs
set_input_delay  {*}$outside -min $input_delay_min $control_inputs
set status_outputs [get_ports {st_busy st_group st_err_*}]
set_output_delay {*}$outside -max $output_delay_max $status_outputs
set_output_delay {*}$outside -min $output_delay_min $status_outputs

# Scan chains
set_input_delay  {*}$outside -max $scan_delay_max [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay  {*}$outside -min $scan_delay_min [get_ports {scan_in[*] scan_en scan_mode}]
set_output_delay {*}$outside -max $scan_delay_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0             [get_ports {scan_out[*]}]
