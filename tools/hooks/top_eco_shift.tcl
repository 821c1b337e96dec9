# ============================================================================
# top_eco_shift.tcl  laypnr routed hold repair of the top in shift mode
# ============================================================================

repair_routed_timing -hold_margin $::eco_hold_margin -skip_design \
    -extract_args [list -ext_model_file $::extraction_rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::eco_drc_report -verbose 0]
