# ============================================================================
# eco.tcl  Timing ECO on the routed and filled top
# ============================================================================

source [file dirname [info script]]/setup.tcl

# The session loads one corner. With both loaded, the generated AXI clock
# takes a latency that mixes them, and repair judges the divided-clock
# paths on delays that no sign-off corner sees.
open_stage 10_fill 1
set_dont_use $dont_use

# ---------------------------------------------------------------- routed timing

remove_fillers
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max > $build_dir/reports/eco_wns.txt
report_worst_slack -min >> $build_dir/reports/eco_wns.txt
report_checks -path_delay max -group_path_count 5 > $build_dir/reports/eco_paths_before.txt

# ---------------------------------------------------------------- repair

# Only sizes change, so that the routed buses along the strip keep their
# wires; the margin covers extraction against the sign-off's own.
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_cell_moves
detailed_placement
check_placement
global_route -end_incremental

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $build_dir/reports/eco_drc.rpt -verbose 0

# ---------------------------------------------------------------- fill

set fill_masters {}
foreach vt {R L SL} {
    foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_masters ${fill}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
global_connect
check_placement

save_stage 11_eco

# ---------------------------------------------------------------- result

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max >> $build_dir/reports/eco_wns.txt
report_worst_slack -min >> $build_dir/reports/eco_wns.txt
report_tns >> $build_dir/reports/eco_wns.txt
report_checks -path_delay max -group_path_count 5 > $build_dir/reports/eco_paths_after.txt
