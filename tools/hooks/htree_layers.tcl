# ============================================================================
# htree_layers.tcl  laypnr layer of each H-tree net
# ============================================================================

set_net_routing -layers M7-M7 [get_nets $::htree_vertical_nets]
set_net_routing -layers M6-M6 [get_nets $::htree_horizontal_nets]
