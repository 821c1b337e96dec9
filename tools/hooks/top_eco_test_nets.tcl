# ============================================================================
# top_eco_test_nets.tcl  laypnr routed limit repair of the test nets
# ============================================================================

repair_routed_timing -setup_margin -100000 -skip_hold \
    -extract_args [list -ext_model_file $::extraction_rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::eco_drc_report -verbose 0]
