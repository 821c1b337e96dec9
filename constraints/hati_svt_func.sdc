# ============================================================================
# hati_svt_func.sdc  Top-level constraints, functional mode
# ============================================================================

set_units -time ps -capacitance fF

# ---------------------------------------------------------------- core clock

set clock_period       1000.0
set setup_uncertainty    30.0
set hold_uncertainty      8.0

create_clock -name clk -period $clock_period [get_ports clk]

# ---------------------------------------------------------------- AXI clock

# The divider flop has only QN, so the clock is defined on the scan clock
# mux that follows it. The tree builder crashes on a generated clock at a
# register's own output.
set axi_clock_pin [get_pins u_clock_reset.u_clock_mux.u_cell/Y]
create_generated_clock -name axi_clk -source [get_ports clk] -master_clock clk \
    -divide_by 2 $axi_clock_pin

# The forwarded copy at the port is the clock that the AXI master sees.
create_generated_clock -name axi_clk_out -source $axi_clock_pin -master_clock axi_clk \
    -divide_by 1 [get_ports axi_clk_out]

set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty  [all_clocks]

# ---------------------------------------------------------------- variation

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---------------------------------------------------------------- mode

# Functional mode: scan is off, so the AXI branch takes the divider, every
# clock gate follows its enable, and the scan ports carry nothing.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- port environment

set port_driver  BUFx4_ASAP7_75t_R
set port_load    10.0

set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

# ---------------------------------------------------------------- port budgets

set decoder_delay     450.0
set precoder_delay    400.0
set axi_delay        1100.0
set min_delay           0.0

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Decoder port, west edge
set decoder_inputs [get_ports {dec_valid dec_data[*]}]
set_input_delay  {*}$outside -max $decoder_delay $decoder_inputs
set_input_delay  {*}$outside -min $min_delay     $decoder_inputs
set_output_delay {*}$outside -max $decoder_delay [get_ports dec_ready]
set_output_delay {*}$outside -min $min_delay     [get_ports dec_ready]

# Precoder port, east edge
set precoder_outputs [get_ports {pre_valid pre_data[*]}]
set_output_delay {*}$outside -max $precoder_delay $precoder_outputs
set_output_delay {*}$outside -min $min_delay      $precoder_outputs
set_input_delay  {*}$outside -max $precoder_delay [get_ports pre_ready]
set_input_delay  {*}$outside -min $min_delay      [get_ports pre_ready]

# AXI4-Lite port, south edge, timed against the forwarded clock
set axi_outside [at_mean_arrival axi_clk_out]
set axi_inputs  [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                            s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                            s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay  {*}$axi_outside -max $axi_delay $axi_inputs
set_input_delay  {*}$axi_outside -min $min_delay $axi_inputs
set_output_delay {*}$axi_outside -max $axi_delay $axi_outputs
set_output_delay {*}$axi_outside -min $min_delay $axi_outputs

# Scan pins, north edge. Scan is off in this mode, but the chains still
# end at partition pins and registers, so they keep a budget on the core
# clock like the partitions' own scan pins.
set scan_delay_max    100.0
set scan_inputs [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay  {*}$outside -max $scan_delay_max $scan_inputs
set_input_delay  {*}$outside -min $min_delay      $scan_inputs
set_output_delay {*}$outside -max $scan_delay_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $min_delay      [get_ports {scan_out[*]}]

# ---------------------------------------------------------------- reset pins

set reset_bound 1000.0
set reset_pins  [get_ports {rst_n axi_rst_n}]

# Both reset pins are asynchronous to clk and are sampled as data by the
# first stage of a five-flop synchronizer, so only the wire to that stage
# is bounded. A metastable first stage is resolved by the later stages, so
# hold at the first stage carries no meaning.
set_max_delay $reset_bound -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
