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
# driven. Their case analysis is lifted here, which also opens false
# paths through the scan clock mux, so every net but those of the two
# trees is kept as it is and only their limits are repaired.
proc test_tree_nets {port_names} {
    set seen [dict create]
    set todo [get_nets -of_objects [get_ports $port_names]]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name $net
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set inst [get_cells -of_objects $pin]
            if {[regexp {^(BUF|INV|HB)} [get_property $inst ref_name]]} {
                lappend todo {*}[get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
            }
        }
    }
    dict values $seen
}

set test_nets [test_tree_nets {scan_mode scan_en}]
set test_names [lmap net $test_nets {get_full_name $net}]
set other_nets {}
foreach net [get_nets *] {
    if {[get_full_name $net] ni $test_names} { lappend other_nets $net }
}
puts "eco_setup: [llength $test_nets] nets in the scan_mode and scan_en trees"

unset_case_analysis [get_ports {scan_mode scan_en}]
set_dont_touch $other_nets
set eco_drc_report $build_dir/reports/eco_test_nets_drc.rpt
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/eco_test_nets_before.txt
if {![stage_hook top_eco_test_nets]} { error "the routed repair of the test nets needs the layout tool's hook" }
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/eco_test_nets_after.txt
unset_dont_touch $other_nets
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

# ---------------------------------------------------------------- critical nets

# Nets on functional paths within 80 ps of failing at SS. The shift hold
# repair of the next stage loads the shift constraints alone and keeps
# these nets as they are, since a delay cell there costs about 90 ps and
# the sign-off reads up to 40 ps worse than this extraction.
set critical [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 80] {
    foreach point [get_property $path points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {$net ne ""} { dict set critical [get_full_name $net] 1 }
    }
}
set critical_file [open $build_dir/reports/setup_critical_nets.txt w]
puts $critical_file [join [lsort [dict keys $critical]] \n]
close $critical_file
puts "eco_setup: [dict size $critical] nets on paths within 80 ps of failing"
