# ============================================================================
# eco_hold.tcl  Functional hold repair of the routed top, both corners
# ============================================================================

source [file dirname [info script]]/setup.tcl

# The slow-corner ECO sizes and unbuffers for setup, and sees hold at the
# slow corner alone. This session loads both corners, so that no hold
# buffer is put where it would break setup at the slow corner: a session
# with the fast corner alone padded the AXI reset paths by 200 ps.
open_stage 11_eco 1
set_dont_use $dont_use
# Hold repair may take the kit's delay cells, which the platform's list
# bars with every xp67 cell: each gives about three buffers' delay for
# 1.4 times a buffer's area.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

# ---------------------------------------------------------------- routed timing

remove_fillers
timed_extraction
report_worst_slack -min > $build_dir/reports/eco_hold_wns.txt
report_checks -path_delay min -group_path_count 5 > $build_dir/reports/eco_hold_paths_before.txt

# ---------------------------------------------------------------- repair

# With both corners loaded the AXI clock takes the slow corner's latency
# up to the divider at the fast corner too. The margin covers the
# difference between this extraction and the sign-off's own.
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -start_incremental
repair_timing -hold -hold_margin 8
detailed_placement
check_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $build_dir/reports/eco_hold_drc.rpt -verbose 0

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

save_stage 11_eco_hold

# ---------------------------------------------------------------- result

timed_extraction
report_worst_slack -min >> $build_dir/reports/eco_hold_wns.txt
report_checks -path_delay min -group_path_count 5 > $build_dir/reports/eco_hold_paths_after.txt
