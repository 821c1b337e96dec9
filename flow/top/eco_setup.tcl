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

# ---------------------------------------------------------------- routed timing

remove_fillers
timed_extraction
report_worst_slack -max > $build_dir/reports/eco_setup_wns.txt
report_worst_slack -min >> $build_dir/reports/eco_setup_wns.txt
report_checks -path_delay max -group_path_count 5 > $build_dir/reports/eco_setup_paths_before.txt

# ---------------------------------------------------------------- repair

# Setup alone, with no buffer taken out, by the layout tool's routed
# repair (tools/hooks/top_eco_setup.tcl). The margin covers the difference
# between this extraction and the sign-off's own, which read setup 20 to
# 40 ps worse.
set_routing_layers -signal M2-M7 -clock M2-M7
set eco_setup_margin 40
set eco_drc_report   $build_dir/reports/eco_setup_drc.rpt
if {![stage_hook top_eco_setup]} { error "the routed repair of this stage needs the layout tool's hook" }

# ---------------------------------------------------------------- test nets

# scan_mode and scan_en are constant under the case analysis of every
# mode, so the timer carries no slew on their trees and no repair sees
# them, while the sign-off holds those nets to the slew limit as they are
# driven. Their case analysis is lifted here and only the limits are
# repaired, with setup and hold left alone.
unset_case_analysis [get_ports {scan_mode scan_en}]
set eco_drc_report $build_dir/reports/eco_test_nets_drc.rpt
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/eco_test_nets_before.txt
if {![stage_hook top_eco_test_nets]} { error "the routed repair of the test nets needs the layout tool's hook" }
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/eco_test_nets_after.txt
set_case_analysis 0 [get_ports {scan_mode scan_en}]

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

timed_extraction
report_worst_slack -max >> $build_dir/reports/eco_setup_wns.txt
report_worst_slack -min >> $build_dir/reports/eco_setup_wns.txt
report_tns >> $build_dir/reports/eco_setup_wns.txt
report_checks -path_delay max -group_path_count 5 > $build_dir/reports/eco_setup_paths_after.txt
