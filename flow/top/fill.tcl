# ============================================================================
# fill.tcl  Top filler cells, supply checks and routed timing
# ============================================================================

source [file dirname [info script]]/setup.tcl

open_stage 9_route 1

# ---------------------------------------------------------------- fill

# Fill comes in every threshold, so each gap takes the implant of its
# neighbours.
set fill_masters {}
foreach vt {R L SL} {
    foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_masters ${fill}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
global_connect
check_placement

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/reports/grid_${net}_final.rpt
}

save_stage 10_fill

# ---------------------------------------------------------------- routed timing

timed_extraction
report_worst_slack -max > $build_dir/reports/route_wns.txt
report_worst_slack -min >> $build_dir/reports/route_wns.txt
report_tns >> $build_dir/reports/route_wns.txt
report_checks -path_delay max -corner slow -group_path_count 10 > $build_dir/reports/route_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 > $build_dir/reports/route_hold_paths.txt
