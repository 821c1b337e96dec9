# ============================================================================
# svt_part.toml  Sign-off configuration of the partition
# ============================================================================

include = "signoff/svt_part.limits.toml"
design  = "designs/svt_part.json"

# ---------------------------------------------------------------- files

[files]
synth = "build/svt_part/synth.v"
def   = "build/svt_part/9_fill.def"
gds   = "build/svt_part/svt_part.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/svt_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/svt_part_shift.sdc"]

# ---------------------------------------------------------------- port budgets

# One set for all eight placements, counted from the mean clock arrival
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.03, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.3, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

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
