# ============================================================================
# svt_part.toml  Sign-off configuration of the partition
# ============================================================================

include = "signoff/svt_part.limits.toml"
design  = "designs/svt_part.json"

# ---------------------------------------------------------------- files

[files]
synth = "build/svt_part/synth/svt_part.v"
def   = "build/svt_part/final/svt_part.def"
gds   = "build/svt_part/final/svt_part.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/svt_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/svt_part_shift.sdc"]

# ---------------------------------------------------------------- macros

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
