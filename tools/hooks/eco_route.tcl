# ============================================================================
# eco_route.tcl  laypnr placement and routing of the ECO edits
# ============================================================================

# Places the new cells beside their logic and routes the nets that the
# edits changed, detailed route included.
set ::eco_result [follow_edits -detailed \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer M5] \
    -extract_args [list -ext_model_file $::extraction_rules]]
puts "ECO routed: $::eco_result"
global_route -end_incremental
