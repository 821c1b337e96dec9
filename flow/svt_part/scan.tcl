# ============================================================================
# scan.tcl  Partition scan chains
# ============================================================================

set scan_chains      20
set scan_chain_limit 400
set scan_in_port     scan_in
set scan_out_port    scan_out
set scan_mode_port   scan_mode
