#!/bin/bash
# ============================================================================
# liberty_models.sh  Simulation models of the kit cells from Liberty
# ============================================================================
# scripts/liberty_models.sh OUT.v
set -euo pipefail

out=$1
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
work=$(dirname "$out")/liberty
mkdir -p "$work"

# Typical views of every threshold; the clock gates have no function in
# Liberty and are modelled by hand in the benches.
libs=""
for vt in RVT LVT SLVT; do
    for group in INVBUF AO OA SIMPLE SEQ; do
        found=$(ls "$kit"/asap7sc7p5t_${group}_${vt}_TT_nldm_{211120,220122,220123}.lib* 2>/dev/null | head -1 || true)
        [ -n "$found" ] || { echo "liberty_models: no $group $vt library in $kit"; exit 1; }
        zcat -f "$found" > "$work/${group}_${vt}.lib"
        libs="$libs $work/${group}_${vt}.lib"
    done
done
yosys -q -p "read_liberty -ignore_miss_func $libs; write_verilog -noattr $out.new" > "$work/yosys.log" 2>&1 \
    || { tail -5 "$work/yosys.log"; exit 1; }
mv "$out.new" "$out"
echo "liberty_models: $(grep -c '^module' "$out") cells in $out"
