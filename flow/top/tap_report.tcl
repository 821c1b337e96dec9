# ============================================================================
# tap_report.tcl  Tap and leaf arrivals at one corner
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/arrival.tcl

# One corner a session, since several loaded together mix the latencies
# of generated clocks.
set corner [lindex $corners 0]
set stage  $env(TAP_STAGE)
open_stage $stage 1

# A routed stage is extracted; before routing the wires are estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    timed_extraction
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set report [open $build_dir/reports/tap_arrival_$corner.txt w]
puts $report "Tap arrivals at the $corner corner after $stage (ps)"
puts $report ""

# ---------------------------------------------------------------- partition taps

puts $report [format "%-12s %-14s %10s" partition tap arrival]
set taps {}
foreach inst [partitions] {
    set time [clock_arrival [get_pins [$inst getName]/clk] $corner]
    lappend taps $time
    puts $report [format "%-12s %-14s %10.1f" [$inst getName] [$inst getName]/clk $time]
}
set tap_mean   [mean $taps]
set tap_spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
puts $report ""
puts $report [format "tap mean      %8.1f" $tap_mean]
puts $report [format "tap spread    %8.1f" $tap_spread]

# ---------------------------------------------------------------- top leaves

# Each leaf tree is listed by its driver with its delay behind the taps,
# which the tree balances to the partition's own insertion.
puts $report ""
puts $report [format "%-44s %8s %10s %12s" "leaf tree driver" sinks mean "behind taps"]
set leaf_means {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
        set net [[$inst findITerm GCLK] getNet]
    } elseif {[string match htree_leaf* [$inst getName]] || [string match *u_clock_mux.u_cell [$inst getName]]} {
        set net [[$inst findITerm Y] getNet]
    } else {
        continue
    }
    set sinks [leaf_sinks $net]
    if {![llength $sinks]} continue
    set time [mean_leaf_arrival [$net getName] $corner 64]
    lappend leaf_means $time
    puts $report [format "%-44s %8d %10.1f %12.1f" [$inst getName] [llength $sinks] $time [expr {$time - $tap_mean}]]
}
puts $report ""
puts $report [format "partition insertion at slow  %8.1f" $part_insertion]
puts $report [format "leaf spread                  %8.1f" [expr {[tcl::mathfunc::max {*}$leaf_means] - [tcl::mathfunc::min {*}$leaf_means]}]]

# ---------------------------------------------------------------- flat skew

# Partition insertion at this corner: the mean of the view's min and max
# clock tree paths, rising, at a 20 ps slew on the clock pin
proc liberty_insertion {file} {
    set text [read [open $file]]
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set start [string first "timing_type : $kind;" $text]
        regexp -start $start {cell_rise[^"]*"([^"]+)"} $text -> row
        lappend values [lindex [split $row ,] 3]
    }
    expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}

# Every top register against the partition registers, taken at their tap
# plus the partition's own insertion. The divider is left out, since it
# is clocked from the trunk as part of the AXI branch.
set times {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL" || [$master isBlock]} continue
    if {[string match u_clock_reset.divider* [$inst getName]]} continue
    set time [clock_arrival [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] $corner]
    if {$time ne ""} { lappend times $time }
}
set corner_insertion [liberty_insertion $part_views/svt_part_$corner.lib]
set partition_low  [expr {[tcl::mathfunc::min {*}$taps] + $corner_insertion}]
set partition_high [expr {[tcl::mathfunc::max {*}$taps] + $corner_insertion}]
set earliest [tcl::mathfunc::min {*}$times]
set latest   [tcl::mathfunc::max {*}$times]
puts $report ""
puts $report [format "top registers timed          %8d" [llength $times]]
puts $report [format "top register arrival         %8.1f to %.1f" $earliest $latest]
puts $report [format "partition insertion (view)    %8.1f" $corner_insertion]
puts $report [format "partition registers (est.)   %8.1f to %.1f" $partition_low $partition_high]
puts $report [format "flat skew (est.)             %8.1f" [expr {max($latest, $partition_high) - min($earliest, $partition_low)}]]

# ---------------------------------------------------------------- top registers

puts $report ""
with_output_to_variable skew {report_clock_skew -scene $corner}
puts $report $skew

# ---------------------------------------------------------------- slack

# Setup and hold with this corner alone, as the sign-off times it
with_output_to_variable slack {
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}
puts $report $slack
close $report

report_checks -path_delay max -group_path_count 10 -format end > $build_dir/reports/tap_setup_$corner.txt
report_checks -path_delay min -group_path_count 10 -format end > $build_dir/reports/tap_hold_$corner.txt
