# ============================================================================
# eco_setup.tcl  Last setup repair of the routed top, slow corner
# ============================================================================

source [file dirname [info script]]/setup.tcl

# The hold stage before this one pads paths that share cells with paths
# that are close on setup at the slow corner, such as the AXI reset into
# the core snapshot: sign-off read -18.7 ps there after it. This session
# loads the slow corner alone and repairs setup by sizing and buffering,
# with the hold buffers kept.
open_stage 11_eco_hold 1
set_dont_use $dont_use
set rules $platform/rcx_patterns.rules

# ---------------------------------------------------------------- routed timing

remove_fillers
extract_parasitics -for_timing -ext_model_file $rules
report_worst_slack -max > $build_dir/reports/eco_setup_wns.txt
report_worst_slack -min >> $build_dir/reports/eco_setup_wns.txt
report_checks -path_delay max -group_path_count 5 > $build_dir/reports/eco_setup_paths_before.txt

# ---------------------------------------------------------------- repair

# The margin covers the difference between this extraction and the
# sign-off's own, which read setup 20 to 40 ps worse.
set_routing_layers -signal M2-M7 -clock M2-M7
repair_routed_timing -setup_margin 40 -skip_hold -skip_design \
    -repair_args [list -skip_buffer_removal] \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/reports/eco_setup_drc.rpt -verbose 0]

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

save_stage 12_eco_setup

# ---------------------------------------------------------------- result

extract_parasitics -for_timing -ext_model_file $rules
report_worst_slack -max >> $build_dir/reports/eco_setup_wns.txt
report_worst_slack -min >> $build_dir/reports/eco_setup_wns.txt
report_tns >> $build_dir/reports/eco_setup_wns.txt
report_checks -path_delay max -group_path_count 5 > $build_dir/reports/eco_setup_paths_after.txt
