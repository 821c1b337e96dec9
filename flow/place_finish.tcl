# ============================================================================
# place_finish.tcl  Design repair and detailed placement
# ============================================================================

source [file dirname [info script]]/setup.tcl

open_stage 5_scan_stitch
set_dont_use $dont_use
set_routing_layers -signal M2-M5 -clock M2-M5

# ---------------------------------------------------------------- repair

# Slew, load and fanout first; scan_en gets its buffer tree here.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10

# ---------------------------------------------------------------- legal placement

detailed_placement
check_placement
estimate_parasitics -placement

# ---------------------------------------------------------------- reports

# Slow corner with ideal clocks, scan flops, clock gates, OCV and uncertainty
report_worst_slack -max > $build_dir/reports/place_wns.txt
report_tns >> $build_dir/reports/place_wns.txt
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} \
    > $build_dir/reports/place_paths.txt
report_design_area

# Where each unit lies: the mean place of its cells, by the first level
# of the hierarchy. The queue and MAC are to sit along the strip-side
# edge and the refresh between the MAC and the SRAMs.
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^([^.]+)\.} [string map {\\ ""} [$inst getName]] -> unit]} continue
    regsub {\[\d+\]$} $unit "" unit
    lassign [$inst getLocation] x y
    if {![info exists unit_cells($unit)]} {
        lassign {0 0 0} unit_cells($unit) unit_x($unit) unit_y($unit)
    }
    incr unit_cells($unit)
    incr unit_x($unit) $x
    incr unit_y($unit) $y
}
set report [open $build_dir/reports/unit_places.txt w]
puts $report [format "%-12s %8s %10s %10s" unit cells x_um y_um]
foreach unit [lsort [array names unit_cells]] {
    puts $report [format "%-12s %8d %10.1f %10.1f" $unit $unit_cells($unit) \
        [ord::dbu_to_microns [expr {$unit_x($unit) / $unit_cells($unit)}]] \
        [ord::dbu_to_microns [expr {$unit_y($unit) / $unit_cells($unit)}]]]
}
close $report

save_stage 6_place_finish
