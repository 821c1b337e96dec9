# ============================================================================
# route.tcl  Global and detailed routing on M2 to M5
# ============================================================================

source [file dirname [info script]]/setup.tcl

open_stage 7_clock_tree 1
set_dont_use $dont_use

# ---------------------------------------------------------------- global route

set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -congestion_report_file $build_dir/reports/congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_route -congestion_report_file $build_dir/reports/congestion.rpt

# ---------------------------------------------------------------- detailed route

detailed_route -bottom_routing_layer M2 -top_routing_layer M5 \
    -output_drc $build_dir/reports/route_drc.rpt -verbose 0

# ---------------------------------------------------------------- repair on extracted wires

set extraction_rules $platform/rcx_patterns.rules
stage_hook routed

save_stage 8_route
