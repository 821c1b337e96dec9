# ============================================================================
# arrival.tcl  Clock arrivals at taps and top leaves
# ============================================================================

# Mean of the early and late rising arrival of the first clock at a pin,
# in ps, at one corner; empty where no clock arrives.
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc mean {values} {
    if {![llength $values]} { return "" }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc tap_pins {} {
    lmap inst [partitions] { get_pins [$inst getName]/clk }
}

proc mean_tap_arrival {corner} {
    mean [lmap pin [tap_pins] { clock_arrival $pin $corner }]
}

# Register clock pins below a net, through buffers and inverters only.
# Clock gates met on the way are collected in the caller's gates.
proc leaf_sinks {net {gates_name ""}} {
    if {$gates_name ne ""} { upvar $gates_name gates }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master findMTerm CLK] ne "NULL"} {
            if {[$master findMTerm GCLK] eq "NULL"} {
                lappend sinks "[$inst getName]/CLK"
            } elseif {$gates_name ne ""} {
                lappend gates [[$inst findITerm GCLK] getNet]
            }
            continue
        }
        set outputs [lmap other [$inst getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }]
        if {[llength $outputs] == 1 && [llength [$master getMTerms]] <= 4 && [[lindex $outputs 0] getNet] ne "NULL"} {
            if {$gates_name ne ""} {
                lappend sinks {*}[leaf_sinks [[lindex $outputs 0] getNet] gates]
            } else {
                lappend sinks {*}[leaf_sinks [[lindex $outputs 0] getNet]]
            }
        }
    }
    return $sinks
}

# Mean over a fixed sample of the net's registers, which all move alike
# when a cell is added behind the driver.
proc mean_leaf_arrival {name corner {sample 16}} {
    set sinks [lsort [leaf_sinks [[ord::get_db_block] findNet $name]]]
    set step [expr {max(1, [llength $sinks] / $sample)}]
    set times {}
    for {set index 0} {$index < [llength $sinks]} {incr index $step} {
        set time [clock_arrival [get_pins [lindex $sinks $index]] $corner]
        if {$time ne ""} { lappend times $time }
    }
    mean $times
}

# Latest mean arrival of the gated trees that hang below a net
proc latest_gated_arrival {name corner} {
    set gates {}
    leaf_sinks [[ord::get_db_block] findNet $name] gates
    set latest ""
    foreach net $gates {
        set time [mean_leaf_arrival [$net getName] $corner]
        if {$time ne "" && ($latest eq "" || $time > $latest)} { set latest $time }
    }
    return $latest
}
