# ============================================================================
# svt_part_group.toml  Mutants of the group logic alone, release 1.1
# ============================================================================

# The partition's design with every unit but the group logic kept free of
# mutants, so that the draw falls on part_group, part_group_bound and the
# partition's own top module, which the tool cannot keep.
# Run with --only mutants; the partition's sign-off is svt_part.toml.
include = "signoff/svt_part.limits.toml"
design  = "designs/svt_part.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ---------------------------------------------------------------- benches

[[extra_bench]]
top      = "svt_part_tb"
files    = ["tb/part/svt_part_tb.sv"]
plusargs = ["+verilator+error+limit+100"]

# ---------------------------------------------------------------- draw

[[mutants.keep]]
module = "part_cmul"
reason = "outside the group logic that release 1.1 changed"

[[mutants.keep]]
module = "part_egress"
reason = "outside the group logic that release 1.1 changed"

[[mutants.keep]]
module = "part_mac"
reason = "outside the group logic that release 1.1 changed"

[[mutants.keep]]
module = "part_refresh"
reason = "outside the group logic that release 1.1 changed"

[[mutants.keep]]
module = "part_store"
reason = "outside the group logic that release 1.1 changed"

[[mutants.keep]]
module = "part_tone_queue"
reason = "outside the group logic that release 1.1 changed"
