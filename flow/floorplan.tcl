# ============================================================================
# floorplan.tcl  Outline, SRAMs, rows, taps and pins
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_physical
read_verilog $build_dir/synth.v
link_design $design
read_constraints

# ---------------------------------------------------------------- outline and macros

source $settings/floorplan.tcl
source $platform/openRoad/make_tracks.tcl

# ---------------------------------------------------------------- taps

# The kit asks for a tap within 30 um along each well; 25 leaves room
# for rows cut short by the SRAMs' halos.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# ---------------------------------------------------------------- pins

source $settings/pins.tcl

# ---------------------------------------------------------------- cells by unit

# Standard cells by the first level of the hierarchy; registers of the
# top module itself count under its name.
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP_PRE"} continue
    if {[string match TAPCELL* [$master getName]]} continue
    set name [string map {\\ ""} [$inst getName]]
    set unit [expr {[regexp {^([^.]+)\.} $name -> head] ? [regsub {\[\d+\]$} $head ""] : $design}]
    dict incr counts $unit
}
set report [open $build_dir/reports/synth_units.txt w]
dict for {unit count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts $report [format "%-24s %8d" $unit $count]
}
puts $report [format "%-24s %8d" total [tcl::mathop::+ {*}[dict values $counts]]]
close $report

report_design_area
save_stage 1_floorplan
