# ============================================================================
# clock_tree.tcl  Clock tree from the partition clock pin, then repair
# ============================================================================

source [file dirname [info script]]/setup.tcl

open_stage 6_place_finish
set_dont_use $dont_use
set_routing_layers -signal M2-M5 -clock M2-M5

# ---------------------------------------------------------------- tree

# Clock wires are estimated as M5, where the tree's trunks run, in place
# of the platform's mean over all layers (19 against 51 ohm/um).
set_wire_rc -clock -layer M5
set clock_tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_tree_options {}
stage_hook clock_tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_tree_buffers \
    -sink_clustering_enable {*}$clock_tree_options

# ---------------------------------------------------------------- repair behind the tree

# The port budgets follow the tree's mean arrival from here on.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $build_dir/reports/cts_skew.txt
report_worst_slack -max > $build_dir/reports/cts_wns.txt
report_worst_slack -min >> $build_dir/reports/cts_wns.txt
report_tns >> $build_dir/reports/cts_wns.txt

save_stage 7_clock_tree
