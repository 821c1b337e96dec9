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

if {[string match *route* $stage]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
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

# ---------------------------------------------------------------- top registers

puts $report ""
with_output_to_variable skew {report_clock_skew -scene $corner}
puts $report $skew
close $report
