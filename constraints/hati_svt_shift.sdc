# ============================================================================
# hati_svt_shift.sdc  Top-level constraints, scan shift mode
# ============================================================================

set_units -time ps -capacitance fF

# ---------------------------------------------------------------- clock

set clock_period      10000.0
set setup_uncertainty    30.0
set hold_uncertainty      8.0

# The AXI branch takes this clock through the scan clock mux in shift mode,
# so one clock reaches every flop.
create_clock -name scan_clk -period $clock_period [get_ports clk]

# The forwarded AXI clock carries the scan clock through the mux, so it is
# a clock at its port in this mode too, not data.
create_generated_clock -name axi_clk_out -source [get_pins u_clock_reset.u_clock_mux.u_cell/Y] \
    -master_clock scan_clk -divide_by 1 [get_ports axi_clk_out]

set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty  [all_clocks]

# ---------------------------------------------------------------- variation

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---------------------------------------------------------------- mode

# Shift mode: every flop takes its scan input, the AXI branch takes the
# port clock and every clock gate is held open by scan_mode.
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
set shift_delay_min      0.0

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan chains, north edge
set_input_delay  {*}$outside -max $shift_delay_max [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min $shift_delay_min [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $shift_delay_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $shift_delay_min [get_ports {scan_out[*]}]

# Functional ports, which still reach flops through their D pins
set functional_inputs [get_ports {dec_valid dec_data[*] pre_ready s_axi_*} -filter "direction == input"]
set_input_delay  {*}$outside -max $shift_delay_max $functional_inputs
set_input_delay  {*}$outside -min $shift_delay_min $functional_inputs
set functional_outputs [get_ports {dec_ready pre_valid pre_data[*] s_axi_*} -filter "direction == output"]
set_output_delay {*}$outside -max $shift_delay_max $functional_outputs
set_output_delay {*}$outside -min $shift_delay_min $functional_outputs

# ---------------------------------------------------------------- reset pins

set reset_bound 1000.0
set reset_pins  [get_ports {rst_n axi_rst_n}]

# Both reset pins are asynchronous and are sampled as data by the first
# stage of a five-flop synchronizer, so only the wire to that stage is
# bounded and its hold carries no meaning.
set_max_delay $reset_bound -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
