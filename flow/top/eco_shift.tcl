# ============================================================================
# eco_shift.tcl  Hold repair of the routed top in shift mode, fast corner
# ============================================================================

source [file dirname [info script]]/setup.tcl

# Shift mode holds scan_en and scan_mode at 1, as the sign-off does, and
# the session loads the fast corner alone, where shift hold is tightest.
# The AXI branch takes the port clock through the scan clock mux in this
# mode, behind the chain of buffers that stands in for the divider.
read_db $build_dir/12_eco_setup.odb
set ::clock_tree_built 1
read_sdc $env(SDC_SHIFT)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
# Hold repair may take the kit's delay cells, which the platform's list
# bars with every xp67 cell: each gives about three buffers' delay for
# 1.4 times a buffer's area.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

# ---------------------------------------------------------------- routed timing

remove_fillers
timed_extraction
report_worst_slack -min > $build_dir/reports/eco_shift_wns.txt
report_checks -path_delay min -group_path_count 5 > $build_dir/reports/eco_shift_paths_before.txt

# ---------------------------------------------------------------- repair

# Hold only: setup in this mode has the long shift period, and limits were
# repaired in the functional session. This is the last stage, after the
# setup repair, whose sizing took 15 ps of shift hold on input ports; the
# margin covers the difference between this extraction and the
# sign-off's own.
# The layout tool's routed repair does it (tools/hooks/top_eco_shift.tcl).
set_routing_layers -signal M2-M7 -clock M2-M7
set eco_hold_margin 10

# Nets that functional paths close to failing at SS run through are kept
# as they are (their list comes from the previous stage). The AXI reset
# register feeds both the calibration table, whose shift hold needs
# padding, and the read paths into the core snapshot, and a delay cell on
# the shared nets took about 90 ps from those paths.
set critical_file [open $build_dir/reports/setup_critical_nets.txt]
set critical_names [dict create]
foreach name [split [string trim [read $critical_file]] \n] { dict set critical_names $name 1 }
close $critical_file
set critical_nets {}
foreach net [get_nets *] {
    if {[dict exists $critical_names [get_full_name $net]]} { lappend critical_nets $net }
}
if {[llength $critical_nets] != [dict size $critical_names]} {
    error "[dict size $critical_names] critical nets listed, [llength $critical_nets] found"
}
set_dont_touch $critical_nets
puts "eco_shift: [llength $critical_nets] nets kept"
set eco_drc_report  $build_dir/reports/eco_shift_drc.rpt
if {![stage_hook top_eco_shift]} { error "the routed repair of this stage needs the layout tool's hook" }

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

save_stage 13_eco_shift

# ---------------------------------------------------------------- result

timed_extraction
report_worst_slack -min >> $build_dir/reports/eco_shift_wns.txt
report_checks -path_delay min -group_path_count 5 > $build_dir/reports/eco_shift_paths_after.txt
