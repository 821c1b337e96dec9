# ============================================================================
# idle_power.tcl  Standard-cell power of the idle and workload windows
# ============================================================================

# Power is read at the corner of the targets (SS, 0.63 V, 100 C) from the
# final netlists with their extracted parasitics, once for each window's
# activity.
set lib_dir  $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner   SS
set voltage  0.63
set temperature 100
set limit_pct 15.0
set min_annotated_pct 95.0

set_cmd_units -time ps -capacitance fF

# ---------------------------------------------------------------- libraries

# The releases that the flow reads; the kit holds a later SIMPLE library
# at one corner beside them.
set releases {INVBUF 220122.lib.gz AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt {RVT LVT SLVT} {
    dict for {group release} $releases {
        set library $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
        set header [exec sh -c "zcat -f $library 2> /dev/null | head -100"]
        if {![regexp {nom_voltage\s*:\s*([\d.]+)} $header -> nominal_voltage]
            || ![regexp {nom_temperature\s*:\s*([\d.]+)} $header -> nominal_temperature]
            || $nominal_voltage != $voltage || $nominal_temperature != $temperature} {
            error "[file tail $library] is not characterized at $voltage V and $temperature C"
        }
        read_liberty $library
    }
}
puts "FIGURE power_corner $corner"
puts "FIGURE power_voltage_v $voltage"
puts "FIGURE power_temperature_c $temperature"

foreach macro {fakeram_256x128 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}

# ---------------------------------------------------------------- design

foreach netlist $env(POWER_NETLISTS) {
    read_verilog $netlist
}
link_design hati_svt

# Each entry is a SPEF and the instance it belongs to, or "" for the top.
foreach {spef instance} $env(POWER_SPEFS) {
    if {$instance eq ""} {
        read_spef $spef
    } else {
        read_spef -path $instance $spef
    }
}

set ::clock_tree_built 1
read_sdc $env(POWER_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- windows

# Standard-cell power is the total less the SRAMs; no pads are present.
proc cell_power {saif window} {
    global env min_annotated_pct
    utl::teeStringBegin
    read_saif -scope $env(POWER_SCOPE) $saif
    set text [utl::teeStringEnd]
    if {![regexp {Annotated (\d+) pin activities} $text -> annotated]} {
        error "no annotation count from read_saif of $saif"
    }
    with_output_to_variable report {report_power -digits 6}
    if {[info exists env(POWER_SHOW)]} { puts $report }
    # The report is in watts
    foreach group {Total Macro Clock} {
        if {![regexp "(?n)^$group\\s+\\S+\\s+\\S+\\s+(\\S+)\\s+(\\S+)" $report -> leakage_watts watts]} {
            error "no $group row in report_power"
        }
        set [string tolower $group] [expr {1000.0 * $watts}]
        set [string tolower $group]_leakage [expr {1000.0 * $leakage_watts}]
    }
    set cells [expr {$total - $macro}]
    set cells_leakage [expr {$total_leakage - $macro_leakage}]
    set pins [llength [get_pins -hierarchical *]]
    set share [expr {100.0 * $annotated / $pins}]
    puts "FIGURE power_${window}_total_mw [format %.3f $total]"
    puts "FIGURE power_${window}_macro_mw [format %.3f $macro]"
    puts "FIGURE power_${window}_clock_mw [format %.3f $clock]"
    puts "FIGURE power_${window}_cells_leakage_mw [format %.3f $cells_leakage]"
    puts "FIGURE power_${window}_leakage_share_pct [format %.1f [expr {100.0 * $cells_leakage / $cells}]]"
    puts "FIGURE power_${window}_annotated_pct [format %.1f $share]"
    if {$share < $min_annotated_pct} {
        error "$saif annotates [format %.1f $share]% of pins, under $min_annotated_pct%"
    }
    return $cells
}

set workload [cell_power $env(POWER_WORKLOAD_SAIF) workload]
set idle     [cell_power $env(POWER_IDLE_SAIF) idle]
set ratio    [expr {100.0 * $idle / $workload}]
puts "FIGURE power_workload_cells_mw [format %.3f $workload]"
puts "FIGURE power_idle_cells_mw [format %.3f $idle]"
puts "FIGURE idle_power_pct [format %.2f $ratio]"

if {$ratio > $limit_pct} {
    puts "idle_power: FAIL, idle standard-cell power is [format %.2f $ratio]% of the workload's, over $limit_pct%"
    exit 1
}
puts "idle_power: PASS"
exit 0
