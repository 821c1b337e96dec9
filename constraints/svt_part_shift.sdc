# ============================================================================
# svt_part_shift.sdc  Partition constraints, scan shift mode
# ============================================================================

set_units -time ps -capacitance fF

# ---------------------------------------------------------------- clock

set clock_period      10000.0
set setup_uncertainty    30.0
set hold_uncertainty      8.0

create_clock -name scan_clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks scan_clk]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks scan_clk]

# ---------------------------------------------------------------- variation

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# ---------------------------------------------------------------- mode

# Shift mode: every flop takes its scan input and every clock gate is
# held open by scan_mode.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- port environment

set port_driver  BUFx4_ASAP7_75t_R
set port_load    10.0

set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

# ---------------------------------------------------------------- port budgets

# Half the shift period on each side of every port.
set shift_delay_max   5000.0
set shift_delay_min     30.0
set shift_output_min     0.0

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan chains
set_input_delay  {*}$outside -max $shift_delay_max [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min $shift_delay_min [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $shift_delay_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $shift_output_min [get_ports {scan_out[*]}]

# Functional ports, which still reach flops through their D pins
set functional_inputs [get_ports {ti_valid ti_data[*] ti_cal[*] vo_ready cfg_* rst_n}]
set_input_delay  {*}$outside -max $shift_delay_max $functional_inputs
set_input_delay  {*}$outside -min $shift_delay_min $functional_inputs
set functional_outputs [get_ports {ti_credit vo_valid vo_data[*] st_*}]
set_output_delay {*}$outside -max $shift_delay_max $functional_outputs
set_output_delay {*}$outside -min $shift_output_min $functional_outputs
