# ============================================================================
# place.tcl  Top placement repair and legalization
# ============================================================================

source [file dirname [info script]]/setup.tcl

open_stage 5_scan_stitch
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M2-M7

# ---------------------------------------------------------------- repair

# Legalization moves some cells up to 90 um from their global places, so
# it comes first and the repair sees the places that will stand.
detailed_placement

# Slew, load and fanout first; scan_en gets its buffer tree here.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# Cell moves are left out: the repair moved cells out of the strip region,
# legalization took them back, and the whole repair was then undone.
repair_timing -setup -setup_margin 10 -skip_cell_moves

detailed_placement
check_placement
estimate_parasitics -placement

# ---------------------------------------------------------------- reports

report_worst_slack -max > $build_dir/reports/place_wns.txt
report_tns >> $build_dir/reports/place_wns.txt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} \
    > $build_dir/reports/place_paths.txt
report_design_area

save_stage 6_place
