# ============================================================================
# flat_timing.tcl  Flat timing of the top and its partitions
# ============================================================================

# One session times one mode at one corner, since a session with several
# corners mixes their latencies on the generated AXI clocks.
set mode      $env(FLAT_MODE)
set corner    $env(FLAT_CORNER)
set top       $env(FLAT_TOP)
set netlists  $env(FLAT_NETLISTS)
set sdc       $env(FLAT_SDC)
set lib_dir   $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS fast FF} $corner]

# Targets
set tap_spread_limit   20.0
set skew_limit        100.0
set insertion_limits  {clk 600.0 axi_clk 700.0}

set faults {}
proc figure {name value} {
    global mode corner
    puts "FIGURE flat_${name}_${mode}_${corner}_ps $value"
}
proc fault {text} {
    global faults mode corner
    lappend faults "$mode $corner: $text"
    puts "fail: $mode $corner: $text"
}
proc number {text pattern} {
    if {![regexp $pattern $text -> value]} { return "" }
    return $value
}

set_cmd_units -time ps -capacitance fF

# ---------------------------------------------------------------- libraries

# The releases that the flow reads; the kit holds a later SIMPLE library
# at one corner beside them.
# The sequential ones are read from copies whose clock gates pass an edge
# with SE held high, or shift mode leaves the gated registers untimed.
source [file dirname [info script]]/../flow/gate_arcs.tcl

set releases {INVBUF 220122.lib.gz AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz}
foreach vt {RVT LVT SLVT} {
    dict for {group release} $releases {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_$release
    }
    read_gate_arc_library $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib $env(FLAT_REPORTS)/liberty_$corner_tag
}
# The SRAMs have one typical view, which serves every corner.
foreach macro {fakeram_256x128 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}

# ---------------------------------------------------------------- netlists and parasitics

foreach netlist $netlists {
    read_verilog $netlist
}
# The partitions stay hierarchical, so that each takes its own SPEF by -path.
if {$top eq "hati_svt"} { link_design -hier $top } else { link_design $top }

# Each partition instance takes the partition's own extraction.
set partitions [lsort -dictionary [lmap cell [get_cells -quiet u_part*] { get_full_name $cell }]]
if {$top eq "hati_svt"} {
    if {[llength $partitions] != 8} { error "expected eight partition instances, found [llength $partitions]" }
    read_spef $env(FLAT_TOP_SPEF)
    foreach instance $partitions {
        read_spef -path $instance $env(FLAT_PART_SPEF)
    }
} else {
    read_spef $env(FLAT_PART_SPEF)
}

# ---------------------------------------------------------------- constraints

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- slack

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
figure setup_wns [format %.1f $setup_wns]
figure setup_tns [format %.1f $setup_tns]
figure hold_wns  [format %.1f $hold_wns]
if {$setup_wns < 0} { fault "setup slack [format %.1f $setup_wns] ps" }
if {$hold_wns < 0}  { fault "hold slack [format %.1f $hold_wns] ps" }
report_checks -path_delay max -group_path_count 5 -digits 1 > $env(FLAT_REPORTS)/setup_${mode}_$corner.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $env(FLAT_REPORTS)/hold_${mode}_$corner.txt

# ---------------------------------------------------------------- paths between levels

# Worst setup and hold slack of the paths through each partition's pins,
# so that one set of budgets is seen to hold at all eight placements.
proc boundary_slack {pins delay} {
    set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    foreach path_end $ends {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

set setup_by_part {}
set hold_by_part {}
foreach instance $partitions {
    set pins [get_pins -quiet $instance/* -filter "direction != internal"]
    set pins [lsearch -all -inline -not -regexp [lmap pin $pins { get_full_name $pin }] {/(clk|VDD|VSS)$}]
    if {![llength $pins]} { fault "$instance has no boundary pins"; continue }
    set name [string map {u_part part} $instance]
    foreach {delay kind} {max setup min hold} {
        set slack [boundary_slack [get_pins $pins] $delay]
        if {$slack eq ""} {
            if {$mode eq "func"} { fault "no $kind path crosses $instance" }
            continue
        }
        figure ${kind}_${name} [format %.1f $slack]
        lappend ${kind}_by_part $slack
    }
}
foreach kind {setup hold} {
    set values [set ${kind}_by_part]
    if {[llength $values]} {
        figure ${kind}_placement_spread [format %.1f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
}

# ---------------------------------------------------------------- clock arrivals

# Mean of the early and late arrival of a clock's rising edge at a pin
proc arrival {pin clock} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

if {$mode eq "func" && $top eq "hati_svt"} {
    # The tap of a partition is the first cell that its clk pin feeds.
    set taps {}
    foreach instance $partitions {
        set loads [get_pins -quiet -of_objects [get_nets $instance/clk] -filter "direction == input"]
        set times [lmap pin $loads { arrival $pin clk }]
        set times [lsearch -all -inline -not $times ""]
        if {![llength $times]} { fault "no clk arrival at the tap of $instance"; continue }
        lappend taps [tcl::mathfunc::max {*}$times]
        figure tap_[string map {u_part part} $instance] [format %.1f [lindex $taps end]]
    }
    if {[llength $taps]} {
        set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
        figure tap_spread [format %.1f $spread]
        if {$spread > $tap_spread_limit} { fault "tap arrivals spread [format %.1f $spread] ps, over $tap_spread_limit" }
    }
}

# ---------------------------------------------------------------- insertion and skew

# Insertion is the latest derated arrival at a register clock pin. Skew
# is judged as the global spread of the clock's arrival, the mean of its
# early and late edge, over every flop that the clock reaches, from the
# earliest to the latest: no pair of registers can see more. The divider
# is the source of the AXI clock and is clocked from the trunk by design,
# some 400 ps ahead of the leaves, so that the AXI branch meets its
# insertion; it is left out of the spread and its offset is given on its
# own. Its data path, the reset hold from the synchronizers, is timed with
# the rest above. The worst launch and capture pair of OpenSTA's skew
# report, which also counts clock gates and the divider, is written as a
# figure only.
proc flop_arrivals {clock} {
    set arrivals {}
    foreach pin [get_pins -quiet -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq "" || ![string is double $early] || ![string is double $late]} continue
        lappend arrivals [list [get_full_name $pin] [expr {($early + $late) / 2.0}]]
    }
    lsort -real -index 1 $arrivals
}

foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    if {[string match *_out $clock]} continue
    with_output_to_variable text {report_clock_latency -clock $clock -digits 1}
    set latest [number $text {(?n)^\s*-?[\d.]+\s+(-?[\d.]+)\s+latency\s*$}]
    with_output_to_variable pair_text {report_clock_skew -setup -clock $clock -digits 1}
    set fd [open $env(FLAT_REPORTS)/skew_${clock}_${mode}_${corner}.txt w]
    puts $fd $pair_text
    set pair_skew   [number $pair_text {(?n)^\s*(-?[\d.]+)\s+setup skew\s*$}]
    set uncertainty [number $pair_text {(?n)^\s*(-?[\d.]+)\s+clock uncertainty\s*$}]
    if {$uncertainty eq ""} { set uncertainty 0.0 }

    set arrivals [flop_arrivals $clock]
    set divider {}
    set balanced {}
    foreach entry $arrivals {
        if {[string match u_clock_reset.divider*/CLK [lindex $entry 0]]} { lappend divider $entry } { lappend balanced $entry }
    }
    set arrivals $balanced
    if {$latest eq "" || $pair_skew eq "" || [llength $arrivals] < 2} {
        close $fd
        fault "latency or skew of $clock not found in the reports"
        continue
    }
    lassign [lindex $arrivals 0] first_pin first_time
    lassign [lindex $arrivals end] last_pin last_time
    set skew [format %.1f [expr {$last_time - $first_time}]]
    puts $fd "Global spread over [llength $arrivals] flops: $skew ps"
    puts $fd [format "  earliest %8.1f %s" $first_time $first_pin]
    puts $fd [format "  latest   %8.1f %s" $last_time $last_pin]
    foreach entry $divider {
        lassign $entry pin time
        puts $fd [format "  divider  %8.1f %s, %.1f ps ahead of the earliest flop" $time $pin [expr {$first_time - $time}]]
        figure divider_offset_${clock} [format %.1f [expr {$first_time - $time}]]
    }
    close $fd

    figure insertion_${clock} $latest
    figure skew_${clock} $skew
    figure skew_pair_${clock} [format %.1f [expr {$pair_skew - $uncertainty}]]
    if {[dict exists $insertion_limits $clock] && $latest > [dict get $insertion_limits $clock]} {
        fault "$clock insertion $latest ps, over [dict get $insertion_limits $clock]"
    }
    if {$mode eq "func" && $skew > $skew_limit} {
        fault "$clock skew $skew ps over [llength $arrivals] flops, over $skew_limit"
    }
}

if {[llength $faults]} {
    puts "flat_timing $mode $corner: FAIL, [llength $faults] faults"
    exit 1
}
puts "flat_timing $mode $corner: PASS"
exit 0
