# ============================================================================
# top_eco_setup.tcl  laypnr routed setup repair of the top, buffers kept
# ============================================================================

repair_routed_timing -setup_margin $::eco_setup_margin -skip_hold -skip_design \
    -repair_args [list -skip_buffer_removal] \
    -extract_args [list -ext_model_file $::extraction_rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::eco_drc_report -verbose 0]
