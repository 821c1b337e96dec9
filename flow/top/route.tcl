# ============================================================================
# route.tcl  Top routing on M2 to M7 with repair at global route
# ============================================================================

source [file dirname [info script]]/setup.tcl

open_stage 8_clock_tree 1
set_dont_use $dont_use

# ---------------------------------------------------------------- global route

# M8 and M9 carry the bump mesh alone.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.10
global_route -congestion_report_file $build_dir/reports/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max > $build_dir/reports/groute_wns.txt
report_worst_slack -min >> $build_dir/reports/groute_wns.txt

# The setup margin covers the 40 ps that the long strip nets lost between
# global routes and extraction.
repair_timing -setup -setup_margin 40 -skip_cell_moves
detailed_placement
check_placement
global_route -congestion_report_file $build_dir/reports/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max >> $build_dir/reports/groute_wns.txt
report_worst_slack -min >> $build_dir/reports/groute_wns.txt
report_tns >> $build_dir/reports/groute_wns.txt

# ---------------------------------------------------------------- detailed route

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $build_dir/reports/route_drc.rpt -verbose 0

save_stage 9_route
