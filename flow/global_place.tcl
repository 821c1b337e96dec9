# ============================================================================
# global_place.tcl  Port buffers, first global placement and checks
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

open_stage 3_scan_swap
set_dont_use $dont_use

# ---------------------------------------------------------------- ports

buffer_ports -inputs -outputs

# ---------------------------------------------------------------- placement

set_routing_layers -signal M2-M5 -clock M2-M5
global_placement -timing_driven -density 0.60

estimate_parasitics -placement
report_worst_slack -max
report_tns

# ---------------------------------------------------------------- checks

check_stage 4_global_place 0
save_stage 4_global_place
check_shift_names
