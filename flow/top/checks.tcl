# ============================================================================
# checks.tcl  Top stage checks: constraints, partitions and supplies
# ============================================================================

# check_top_stage NAME: reports to reports/checks_NAME.txt and ends the run
# with exit 1 on any fault. The forwarded clock at axi_clk_out is a clock
# and not a data endpoint, and the synchronizers' first stages are bound
# by set_max_delay alone, so these are passed over.
proc check_top_stage {name} {
    global build_dir env
    set block  [ord::get_db_block]
    set faults {}

    # Constraints that match nothing
    if {$::sdc_unmatched > 0} {
        lappend faults "$env(SDC_FUNC): $::sdc_unmatched names match nothing"
    }

    # Unconstrained endpoints
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints
    set text [utl::teeStringEnd]
    set open {}
    foreach line [split $text \n] {
        set pin [string trim $line]
        if {$pin eq "" || [string match {*[ :]*} $pin] || $pin eq "axi_clk_out"} continue
        if {[string match {u_clock_reset.u_*_sync.stage_n\[0\]*/D} $pin]} continue
        lappend open $pin
    }
    if {[llength $open] > 0} {
        lappend faults "[llength $open] unconstrained endpoints, such as [lrange $open 0 4]"
    }

    # Partitions: fixed, inside the core, on the grid, apart
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "macro [$inst getName] is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "macro [$inst getName] leaves the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "macro [$inst getName] is off the manufacturing grid"
        }
        foreach other $macros {
            set there [$other getBBox]
            if {[$box xMin] < [$there xMax] && [$there xMin] < [$box xMax] && [$box yMin] < [$there yMax] && [$there yMin] < [$box yMax]} {
                lappend faults "macros [$inst getName] and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }

    # Supplies
    set loose 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} { incr loose }
        }
    }
    if {$loose > 0} {
        lappend faults "$loose supply pins are not on a supply net"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -floorplanning -error_file $build_dir/reports/grid_${net}_$name.rpt}]} {
            lappend faults "supply $net is not connected throughout"
        }
    }

    set report [open $build_dir/reports/checks_$name.txt w]
    puts $report "unconstrained endpoints  [llength $open]"
    puts $report "unmatched SDC names      $::sdc_unmatched"
    puts $report "partitions               [llength $macros]"
    puts $report "loose supply pins        $loose"
    foreach fault $faults { puts $report "fault: $fault" }
    close $report

    if {[llength $faults]} {
        foreach fault $faults { puts "Error: $fault" }
        exit 1
    }
    puts "Checks of $name passed"
}

# Names of the shift constraints, read after the stage is saved, since
# they add a second clock on clk
proc check_shift_names {} {
    global env
    utl::teeStringBegin
    read_sdc $env(SDC_SHIFT)
    set missed [regexp -all -line {^\[WARNING STA-\d+\].*not found} [utl::teeStringEnd]]
    if {$missed > 0} {
        puts "Error: $env(SDC_SHIFT): $missed names match nothing"
        exit 1
    }
}
