# ============================================================================
# route.tcl  Top routing on M1 to M7, fill and routed timing
# ============================================================================

source [file dirname [info script]]/setup.tcl

open_stage 5_clock_tree 1
set_dont_use $dont_use

# ---------------------------------------------------------------- global route

# M8 and M9 carry the bump mesh alone.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.10
global_route -congestion_report_file $build_dir/reports/congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_route -congestion_report_file $build_dir/reports/congestion.rpt

# ---------------------------------------------------------------- detailed route

detailed_route -bottom_routing_layer M1 -top_routing_layer M7 \
    -output_drc $build_dir/reports/route_drc.rpt -verbose 0

# ---------------------------------------------------------------- fill

filler_placement $fill_masters
global_connect
check_placement
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/reports/grid_${net}_final.rpt
}

save_stage 6_route

# ---------------------------------------------------------------- routed timing

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max > $build_dir/reports/route_wns.txt
report_worst_slack -min >> $build_dir/reports/route_wns.txt
report_tns >> $build_dir/reports/route_wns.txt
report_checks -path_delay max -group_path_count 10 > $build_dir/reports/route_paths.txt
