# ============================================================================
# eco.tcl  Timing ECO on the routed and filled top, slow corner
# ============================================================================

source [file dirname [info script]]/setup.tcl

# The session loads one corner. With both loaded, the generated AXI clock
# takes a latency that mixes them, and repair judges the divided-clock
# paths on delays that no sign-off corner sees.
open_stage 10_fill 1
set_dont_use $dont_use

# ---------------------------------------------------------------- routed timing

# The extraction is handed to the timer; without that the timer keeps
# the wires that it had before, which here are none.
remove_fillers
timed_extraction
report_worst_slack -max > $build_dir/reports/eco_wns.txt
report_worst_slack -min >> $build_dir/reports/eco_wns.txt
report_tns >> $build_dir/reports/eco_wns.txt
report_checks -path_delay max -group_path_count 5 > $build_dir/reports/eco_paths_before.txt

# ---------------------------------------------------------------- repair

# Setup, hold and slew limits at the slow corner on extracted wires, by
# the layout tool's routed repair (tools/hooks/top_eco.tcl), which reroutes
# what changed and extracts again in rounds. The setup margin covers the
# difference between this extraction and the sign-off's own, 22 ps on the
# AXI reset paths.
set_routing_layers -signal M2-M7 -clock M2-M7
set eco_setup_margin 30
set eco_hold_margin  5
set eco_drc_report   $build_dir/reports/eco_drc.rpt
if {![stage_hook top_eco]} { error "the routed repair of this stage needs the layout tool's hook" }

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

timed_extraction
report_worst_slack -max >> $build_dir/reports/eco_wns.txt
report_worst_slack -min >> $build_dir/reports/eco_wns.txt
report_tns >> $build_dir/reports/eco_wns.txt
report_checks -path_delay max -group_path_count 5 > $build_dir/reports/eco_paths_after.txt
