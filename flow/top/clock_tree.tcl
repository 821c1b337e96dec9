# ============================================================================
# clock_tree.tcl  Trees of the top leaves, balanced to the partitions
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/arrival.tcl

open_stage 7_htree
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M2-M7

set block [ord::get_db_block]

# ---------------------------------------------------------------- leaf nets

# Trees are built only below the branch gates of the top logic, the leaf
# drivers and the scan clock mux. The H-tree above them and the partition
# taps are left as they are.
set tap_nets {}
foreach inst [partitions] {
    lappend tap_nets [[$inst findITerm clk] getNet]
}
set leaf_nets {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
        set net [[$inst findITerm GCLK] getNet]
    } elseif {[string match htree_leaf* [$inst getName]] || [string match *u_clock_mux.u_cell [$inst getName]]} {
        set net [[$inst findITerm Y] getNet]
    } else {
        continue
    }
    if {$net ni $tap_nets} { lappend leaf_nets [$net getName] }
}
puts "Leaf trees: [llength $leaf_nets] nets"

# ---------------------------------------------------------------- trees

set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets $leaf_nets -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------- balance to the partitions

# A partition register sees the tap arrival plus the partition's own
# insertion, so each top leaf tree is delayed to that sum at the slow
# corner with buffers right behind its driver. A net is never delayed so
# far that a gated tree below it passes the target.
set target [expr {[mean_tap_arrival slow] + $part_insertion}]
puts [format "Leaf target: %.1f ps at the slow corner" $target]

set pad_cell BUFx2_ASAP7_75t_L
foreach name $leaf_nets {
    set net [$block findNet $name]
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    lassign [$driver getAvgXY] found x y
    set added 0
    while {$added < 24} {
        set mean [mean_leaf_arrival $name slow]
        set below [latest_gated_arrival $name slow]
        if {$mean eq "" || $mean > $target - 8.0 || ($below ne "" && $below > $target - 16.0)} break
        insert_buffer -buffer_cell $pad_cell -net $name -buffer_name htree_pad -net_name htree_pad \
            -location [list [microns $x] [microns $y]]
        estimate_parasitics -placement
        incr added
    }
    puts [format "Leaf %-40s %2d pad cells, mean %s ps" $name $added [mean_leaf_arrival $name slow]]
}
detailed_placement

# ---------------------------------------------------------------- repair behind the tree

estimate_parasitics -placement

# The setup margin covers what routing took, 40 ps between the tree and
# the extracted layout. Hold keeps 5 ps: the routed stages repair hold on
# extracted wires one corner a session, and a larger margin here padded
# paths that the sign-off does not find short, at both corners at once.
repair_timing -setup -setup_margin 25 -skip_cell_moves
repair_timing -hold -hold_margin 5 -skip_cell_moves
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $build_dir/reports/cts_skew.txt
report_worst_slack -max > $build_dir/reports/cts_wns.txt
report_worst_slack -min >> $build_dir/reports/cts_wns.txt
report_tns >> $build_dir/reports/cts_wns.txt

save_stage 8_clock_tree
