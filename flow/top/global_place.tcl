# ============================================================================
# global_place.tcl  Port buffers and first placement of the strip logic
# ============================================================================

source [file dirname [info script]]/setup.tcl

open_stage 3_scan_swap
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M2-M7

# ---------------------------------------------------------------- ports

buffer_ports -inputs -outputs

# The timing-driven placement and the later repairs would take a port
# buffer out where a rebuffered net serves the load better, which leaves
# a port wired straight to logic. The buffer on each port is kept.
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set name [[$iterm getInst] getName]
        if {[string match BUF* [$master getName]] && [regexp {^(input|output)\d+$} $name]} { lappend port_buffers $name }
    }
}
set_dont_touch [get_cells $port_buffers]
puts "Port buffers kept: [llength $port_buffers]"

# ---------------------------------------------------------------- placement

# The strip is lightly filled, so a low target density keeps each unit in
# a compact group near its region's pins instead of spreading it.
global_placement -timing_driven -density 0.55

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_global_place
