# ============================================================================
# top_eco.tcl  laypnr routed repair of the top at the slow corner
# ============================================================================

# Setup, hold and slew limits on extracted wires; each round reroutes what
# changed and extracts again, and a round that loses is taken back.
repair_routed_timing -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
    -extract_args [list -ext_model_file $::extraction_rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::eco_drc_report -verbose 0]
