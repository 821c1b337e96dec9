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

# ---------------------------------------------------------------- power

# The sustained workload is the two symbols before the idle window; the
# traffic after the window serves the tests alone.
[power]
to_ns = "idle_from_ns"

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

# ---------------------------------------------------------------- own checks

# Each of the project's own checks must fail on a damaged input.
[[fault]]
name    = "floorplan_macro_turned"
build   = "python3 tests/faults/damage_def.py macro_turned build/svt_part/5_scan_stitch.def"
command = "make check-floorplan"
says    = "pins face west and west"
needs   = ["build/svt_part/5_scan_stitch.def"]

[[fault]]
name    = "floorplan_pin_moved"
build   = "python3 tests/faults/damage_def.py pin_moved build/svt_part/5_scan_stitch.def"
command = "make check-floorplan"
says    = "signal pins are not on their edge"
needs   = ["build/svt_part/5_scan_stitch.def"]

[[fault]]
name    = "floorplan_chain_cut"
build   = "python3 tests/faults/damage_def.py chain_cut build/svt_part/5_scan_stitch.def"
command = "make check-floorplan"
says    = "scan flops are on no chain"
needs   = ["build/svt_part/5_scan_stitch.def"]

[[fault]]
name    = "floorplan_halo_row"
build   = "python3 tests/faults/damage_def.py halo_row build/svt_part/5_scan_stitch.def"
command = "make check-floorplan"
says    = "rows reach into a macro halo"
needs   = ["build/svt_part/5_scan_stitch.def"]

[[fault]]
name    = "floorplan_cell_in_halo"
build   = "python3 tests/faults/damage_def.py cell_in_halo build/svt_part/6_place_finish.def"
command = "make check-floorplan-placed"
says    = "inside a macro halo"
needs   = ["build/svt_part/6_place_finish.def"]

[[fault]]
name    = "cells_slvt_swap"
build   = "python3 tests/faults/damage_cells.py slvt_swap build/svt_part/9_fill.def"
command = "make check-cells"
says    = "SLVT is"
needs   = ["build/svt_part/9_fill.def"]

[[fault]]
name    = "cells_hold_flood"
build   = "python3 tests/faults/damage_cells.py hold_flood build/svt_part/9_fill.def"
command = "make check-cells"
says    = "hold buffers take"
needs   = ["build/svt_part/9_fill.def"]

[[fault]]
name    = "scan_cross"
build   = "python3 tests/faults/scan_cross.py build/svt_part/views/svt_part.v"
command = "make check-scan-part"
says    = "mismatched"
needs   = ["build/svt_part/views/svt_part.v", "build/svt_part/9_fill.def"]
