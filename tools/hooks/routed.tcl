# ============================================================================
# routed.tcl  laypnr repair of the routed partition
# ============================================================================

# Setup and hold are repaired on extracted wires and routed again, in
# rounds that laypnr takes back where they lose. The hold margin covers
# the SRAMs' 50 ps hold at the fast corner.
repair_routed_timing -setup_margin 5 -hold_margin 10 \
    -extract_args [list -ext_model_file $extraction_rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer M5]
