# ============================================================================
# eco_shift.tcl  Hold repair of the routed top in shift mode
# ============================================================================

source [file dirname [info script]]/setup.tcl

# In shift mode the AXI registers take the core clock through the scan
# clock mux, ahead of the divider, so they launch earlier than in the
# functional mode and their paths into the partitions need hold buffers
# that the functional repair never sees.
read_db $build_dir/11_eco.odb
set ::clock_tree_built 1
read_sdc $env(SDC_SHIFT)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use

# ---------------------------------------------------------------- routed timing

remove_fillers
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -min > $build_dir/reports/eco_shift_wns.txt
report_checks -path_delay min -group_path_count 5 > $build_dir/reports/eco_shift_paths_before.txt

# ---------------------------------------------------------------- repair

set_routing_layers -signal M2-M7 -clock M2-M7
global_route -start_incremental
repair_timing -hold -hold_margin 15
detailed_placement
check_placement
global_route -end_incremental

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $build_dir/reports/eco_shift_drc.rpt -verbose 0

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

save_stage 12_eco_shift

# ---------------------------------------------------------------- result

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -min >> $build_dir/reports/eco_shift_wns.txt
report_checks -path_delay min -group_path_count 5 > $build_dir/reports/eco_shift_paths_after.txt
