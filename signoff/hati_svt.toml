# ============================================================================
# hati_svt.toml  Sign-off configuration of the top level
# ============================================================================

include = "signoff/hati_svt.limits.toml"
design  = "design.json"
patience = 3

# ---------------------------------------------------------------- files

[files]
synth = "build/hati_svt/synth/hati_svt.v"
def   = "build/hati_svt/final/hati_svt.def"
gds   = "build/hati_svt/final/hati_svt.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/hati_svt_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hati_svt_shift.sdc"]

# ---------------------------------------------------------------- macros

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "svt_part"
lef  = "build/svt_part/views/svt_part.lef"
gds  = "build/svt_part/final/svt_part.gds"
lib  = { slow = "build/svt_part/views/svt_part_slow.lib", typical = "build/svt_part/views/svt_part_typical.lib", fast = "build/svt_part/views/svt_part_fast.lib" }

# ---------------------------------------------------------------- crossings

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "axi_rst_n"]
stages = 5
modes  = ["func"]
reason = "both reset pins are asynchronous and are sampled as data by five-stage synchronizers on clk"

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
