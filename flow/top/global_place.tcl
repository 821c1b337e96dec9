# ============================================================================
# global_place.tcl  Port buffers and first placement of the strip logic
# ============================================================================

source [file dirname [info script]]/setup.tcl

open_stage 3_scan_swap
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M2-M7

# ---------------------------------------------------------------- ports

buffer_ports -inputs -outputs

# ---------------------------------------------------------------- placement

# The strip is lightly filled, so a low target density keeps each unit in
# a compact group near its region's pins instead of spreading it.
global_placement -timing_driven -density 0.55

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_global_place
