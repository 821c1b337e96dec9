# ============================================================================
# part_group_bound.sdc  Group bound unit, synthesized alone for the ECO
# ============================================================================

set_units -time ps -capacitance fF

# ---------------------------------------------------------------- clock

set clock_period       1000.0
set setup_uncertainty    30.0
set hold_uncertainty      8.0

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks clk]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---------------------------------------------------------------- ports

# Every input leaves a register of the partition, with an inverter on its
# QN. restart takes the place of a register output in front of the group
# admission logic, which needs most of the cycle behind it.
set register_output   120.0
set admission_budget  780.0

set data_inputs [get_ports {rst_n pop cfg_enable group_open head_restart head_last head_group[*] local_group[*]}]

set_driving_cell -lib_cell INVx1_ASAP7_75t_R -pin Y $data_inputs
set_load 4.0 [all_outputs]

set_input_delay  -clock clk $register_output $data_inputs
set_output_delay -clock clk $admission_budget [get_ports restart]
