# ============================================================================
# views.tcl  Abstract, timing model, netlist and parasitics for the top
# ============================================================================

# One corner a session: with several loaded, the fast model would take
# the slow corner's clock-to-output and hide hold misses at the top.
source [file dirname [info script]]/setup.tcl

set corner [lindex $corners 0]
set views  $build_dir/views
file mkdir $views

set stage [expr {[info exists env(VIEW_STAGE)] ? $env(VIEW_STAGE) : "9_fill"}]
read_db $build_dir/$stage.odb

# ---------------------------------------------------------------- constraints

# The model is written without the port drivers, which would otherwise
# be counted into every arc, and with scan left free so that the scan
# ports keep their arcs for the top's shift mode.
set source_file [open $env(SDC_FUNC)]
set view_sdc $views/${design}_view.sdc
set target [open $view_sdc w]
foreach line [split [read $source_file] \n] {
    if {![string match *set_driving_cell* $line]} { puts $target $line }
}
close $source_file
close $target

set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- parasitics

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# ---------------------------------------------------------------- views

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

if {$corner eq "slow"} {
    # A small merge factor keeps the obstructions beside the edge pins
    # clear of the landing spot, where the top's wires would break spacing.
    write_abstract_lef -bloat_factor 2 $views/$design.lef
    # The same abstract with the metal as drawn: the top takes the edge
    # band from it, where the merged rows would stand beside its wire ends.
    write_abstract_lef -bloat_factor 0 $views/${design}_exact.lef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/$design.v
}
