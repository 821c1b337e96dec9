# ============================================================================
# handoff_sdc.tcl  Stand-alone constraints of one mode for hand-off
# ============================================================================

# One mode and one corner a session. A port delay with a reference pin
# can't be replaced by reading the other mode's constraints, and the clock
# arrival that the budgets take differs by corner.
set design     $env(DESIGN)
set build_dir  $env(BUILD_DIR)
set views      $build_dir/views
set mode       $env(SDC_MODE)
set source_sdc $env(SDC_[string toupper $mode])
set platform   $env(FLOW_HOME)/platforms/asap7
set lib_dir    $platform/lib/NLDM
set corner     $env(CORNERS)
set corner_tags [dict create slow SS typical TT fast FF]
if {![dict exists $corner_tags $corner]} { error "one corner a session, slow, typical or fast: $corner" }
set tag        [dict get $corner_tags $corner]

set_thread_count $env(THREADS)

# ---------------------------------------------------------------- libraries

# The clock gates' own arcs pass no edge in shift mode, which would leave
# the registers behind them out of the mean arrival.
source [file dirname [info script]]/gate_arcs.tcl

foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_gate_arc_library $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib $build_dir/handoff_liberty
}
foreach master {fakeram_256x128 fakeram_256x64} {
    read_liberty $lib_dir/$master.lib
}
if {[info exists env(PART_VIEWS)]} {
    read_liberty $env(PART_VIEWS)/svt_part_$corner.lib
}

# ---------------------------------------------------------------- signed layout

# The delivered netlist and the parasitics that the sign-off run extracted
# at this corner, with the abstracts so that the macros and partitions are
# known as blocks
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$master.lef
}
if {[info exists env(PART_VIEWS)]} {
    read_lef $build_dir/svt_part.lef
}
read_verilog $views/$design.v
link_design $design
read_spef $env(HANDOFF_SPEF)

# ---------------------------------------------------------------- arrivals

set ::clock_tree_built 1
read_sdc $source_sdc

set source_file [open $source_sdc]
set source_text [read $source_file]
close $source_file

# Early and late rising arrival of the clock at the reference register
proc register_arrival {pin clock} {
    sta::redirect_string_begin
    report_arrival -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]: $text"
    }
    list $early $late
}

# Each 'set NAME [at_mean_arrival CLOCK]' gives the clock and, behind the
# tree, the register nearest the mean arrival.
set references {}
foreach {line name clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $source_text] {
    set words [at_mean_arrival $clock]
    set found [dict create clock $clock pin "" early 0.0 late 0.0]
    if {[set at [lsearch -exact $words -reference_pin]] >= 0} {
        set pin [lindex $words $at+1]
        lassign [register_arrival $pin $clock] early late
        set found [dict replace $found pin [get_full_name $pin] early $early late $late]
    }
    dict set references $name $found
    puts [format "handoff_sdc: %s %s %s at %s, early %.1f, late %.1f" $mode $name $clock \
        [dict get $found pin] [dict get $found early] [dict get $found late]]
}
if {![dict size $references]} { error "$source_sdc places no budget at the mean clock arrival" }

# ---------------------------------------------------------------- rewrite

# The timer takes the late arrival at the reference pin for -max and the
# early one for -min, at inputs and outputs alike. An input delay adds it,
# and an output delay, counted back from the capture edge, loses it.
proc budget {direction side delay reference} {
    set offset [dict get $reference [expr {$side eq "max" ? "late" : "early"}]]
    format %.1f [expr {$direction eq "input" ? $delay + $offset : $delay - $offset}]
}

set numbers {}
set written {}
set rewritten 0
foreach line [split [string trimright $source_text \n] \n] {
    if {[regexp {^\s*set\s+(\w+)\s+(-?[\d.]+)\s*$} $line -> name value]} {
        dict set numbers $name $value
    }

    if {[regexp {^\s*source\s} $line]} {
        lappend written \
            "# Written by flow/handoff_sdc.tcl from $source_sdc. The budgets above" \
            "# count from the mean clock arrival at the registers of the signed layout," \
            "# here the arrival at the register nearest the mean, as timed at the" \
            "# $corner corner ($tag). Below, each input delay adds it and each output" \
            "# delay takes it off, the late arrival for -max and the early one for -min" \
            "# (ps):" \
            "#"
        dict for {name reference} $references {
            if {[dict get $reference pin] eq ""} {
                lappend written [format "#   %-12s no register, budgets count from the clock's edge" [dict get $reference clock]]
            } else {
                lappend written [format "#   %-12s early %6.1f  late %6.1f  at %s" [dict get $reference clock] \
                    [dict get $reference early] [dict get $reference late] [dict get $reference pin]]
            }
        }
        lappend written "#" \
            "# Other corners see other arrivals, so this file holds at $tag alone, and" \
            "# each corner has its own." \
            "" \
            "# The layout has its clock tree, so every clock is propagated." \
            "set_propagated_clock \[all_clocks\]"
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival} $line -> name]} continue

    if {[regexp {^(\s*set_(input|output)_delay\s+)\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)(\s.*)$} $line \
            -> head direction name side value tail]} {
        if {![dict exists $references $name]} { error "budget against an unknown reference: $line" }
        if {[regexp {^\$(\w+)$} $value -> variable]} {
            if {![dict exists $numbers $variable]} { error "budget $variable is not a number: $line" }
            set value [dict get $numbers $variable]
        }
        set reference [dict get $references $name]
        set line "${head}-clock [dict get $reference clock] -$side [budget $direction $side $value $reference] [string trimleft $tail]"
        incr rewritten
    }
    if {[regexp {at_mean_arrival|\{\*\}\$} $line]} { error "line left with a measured budget: $line" }
    lappend written $line
}

# ---------------------------------------------------------------- write

set target_sdc $views/${design}_${mode}_$corner.sdc
set target [open $target_sdc w]
puts $target [join $written \n]
close $target
puts "handoff_sdc: $mode at $tag, $rewritten budgets written to $target_sdc"
