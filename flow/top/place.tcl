# ============================================================================
# place.tcl  Top placement in the strip, repair and legalization
# ============================================================================

source [file dirname [info script]]/setup.tcl

open_stage 2_grid
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M2-M7

# ---------------------------------------------------------------- ports

buffer_ports -inputs -outputs

# ---------------------------------------------------------------- placement

# The strip is lightly filled, so a low target density keeps each unit in
# a compact group near its region's pins instead of spreading it.
global_placement -timing_driven -density 0.55

# ---------------------------------------------------------------- repair

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10

detailed_placement
check_placement
estimate_parasitics -placement

# ---------------------------------------------------------------- reports

report_worst_slack -max > $build_dir/reports/place_wns.txt
report_tns >> $build_dir/reports/place_wns.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} \
    > $build_dir/reports/place_paths.txt
report_design_area

save_stage 3_place
