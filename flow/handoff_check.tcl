# ============================================================================
# handoff_check.tcl  Hand-off constraints against the signed slack
# ============================================================================

# Reads nothing of the project but the hand-off folder and the kit's
# libraries, as an integrator would, and times one level in one mode at
# one corner.
package require json

set handoff $env(HANDOFF)/$env(CHECK_LEVEL)
set level   $env(CHECK_LEVEL)
set mode    $env(CHECK_MODE)
set corner  $env(CHECK_CORNER)
set corner_tags [dict create slow SS typical TT fast FF]
if {![dict exists $corner_tags $corner]} { error "unknown corner $corner" }
set tag     [dict get $corner_tags $corner]
set sdc     [expr {[info exists env(CHECK_SDC)] ? $env(CHECK_SDC) : "$handoff/${level}_${mode}_$corner.sdc"}]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set limit   1.0

set faults 0
proc fault {text} {
    global level mode faults
    puts "fail: $level $mode: $text"
    incr faults
}

# ---------------------------------------------------------------- signed figures

set report [open $env(SIGNED_REPORT)]
set figures [dict get [json::json2dict [read $report]] figures]
close $report

# ---------------------------------------------------------------- libraries

# In shift mode the clock gates pass no edge with the kit's own arcs.
source [file dirname [info script]]/gate_arcs.tcl
set work $env(CHECK_WORK)

set releases {INVBUF 220122.lib.gz AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz}
foreach vt {RVT LVT SLVT} {
    dict for {group release} $releases {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
    }
    read_gate_arc_library $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib $work
}
foreach macro {fakeram_256x128 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}

# The sign-off times the top with the partition's timing model of the
# corner, so the check does too.
if {$level ne "svt_part"} {
    read_liberty $env(HANDOFF)/svt_part/svt_part_$corner.lib
}

# ---------------------------------------------------------------- netlist and parasitics

read_verilog $handoff/$level.v
link_design $level
read_spef [expr {[info exists env(CHECK_SPEF)] ? $env(CHECK_SPEF) : "$handoff/${level}_$corner.spef"}]

# ---------------------------------------------------------------- constraints

# Every warning while the constraints are read is a fault: it names a
# command or object that the hand-off set does not hold.
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc} message]
set sdc_text [sta::redirect_string_end]
puts -nonewline $sdc_text
if {$read_error} { fault "read_sdc stopped: $message" }
foreach line [split $sdc_text \n] {
    if {[regexp -nocase {warning|error} $line]} { fault "while reading [file tail $sdc]: $line" }
}

# Analysis settings of the sign-off timer
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ---------------------------------------------------------------- slack

set_cmd_units -time ps
foreach {kind side} {setup max hold min} {
    set slack [sta::worst_slack_cmd $side]
    set slack [expr {$slack * 1e12}]
    set key ${kind}_slack_${mode}_${tag}_ns
    if {![dict exists $figures $key]} {
        fault "the signed report holds no $key"
        continue
    }
    set signed [expr {[dict get $figures $key] * 1e3}]
    set verdict [expr {abs($slack - $signed) <= $limit ? "matches" : "differs"}]
    puts [format "%-9s %-6s %-6s %s  slack %8.1f ps  signed %8.1f ps  %s" $level $mode $kind $tag $slack $signed $verdict]
    if {$verdict ne "matches"} {
        report_checks -path_delay $side -format full_clock_expanded -digits 4
        fault [format "%s slack %.1f ps, signed %.1f ps, more than %.0f ps apart" $kind $slack $signed $limit]
    }
}

if {$faults} {
    puts "handoff_check $level $mode $corner: FAIL, $faults faults"
    exit 1
}
puts "handoff_check $level $mode $corner: PASS"
exit 0
