# ============================================================================
# timed_extraction.tcl  laypnr extraction handed to the timer
# ============================================================================

# laypnr keeps its earlier estimates after extract_parasitics unless the
# result goes to the timer with -for_timing.
extract_parasitics -for_timing -ext_model_file $::extraction_rules
