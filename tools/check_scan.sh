#!/bin/bash
# ============================================================================
# check_scan.sh  Scan shift simulation of a stitched netlist in Poppy
# ============================================================================
# tools/check_scan.sh partition NETLIST DEF
# tools/check_scan.sh top NETLIST DEF PART_NETLIST PART_DEF PART_LEF
set -euo pipefail

level=$1
netlist=$2
def=$3
work=${CHECK_DIR:-build/checks}/scan_$level
mkdir -p "$work"

for file in "$netlist" "$def" "${@:4}"; do
    [ -f "$file" ] || { echo "check_scan: missing $file"; exit 1; }
done

# ---------------------------------------------------------------- chains

# Lengths and inversions come from tracing the placed DEF, so the
# simulation knows where each pattern must come out.
trace() {
    python3 scripts/check_floorplan.py "$@" > "$work/trace_$1.log" || true
    grep -E '^fail: (chain|scan_in|u_part)' "$work/trace_$1.log" || true
}

if [ "$level" = top ]; then
    trace partition "$5" --chains "$work/part_chains.txt"
    trace top "$def" --lef "$6" --part-chains "$work/part_chains.txt" --chains "$work/chains.txt"
    defines="+define+SCAN_TOP"
    netlists="$4 $netlist"
else
    trace partition "$def" --chains "$work/chains.txt"
    defines=""
    netlists="$netlist"
fi
chains=$(sed -n 's/^ *input *\[\([0-9]*\):0\] *scan_in;.*/\1/p' "$netlist" | head -1)
[ -n "$chains" ] || { echo "check_scan: no scan_in bus in $netlist"; exit 1; }
chains=$((chains + 1))

# ---------------------------------------------------------------- cells

# Cell functions come from the typical Liberty files, and the clock gate
# from the bench's own model.
cells=${CHECK_DIR:-build/checks}/cells.v
[ -s "$cells" ] || scripts/liberty_models.sh "$cells"

# ---------------------------------------------------------------- run

{
    echo "$cells"
    echo "tb/scan/cell_models.v"
    echo "tb/scan/sram_models.v"
    for file in $netlists; do echo "$file"; done
    echo "tb/scan/scan_shift_tb.sv"
} > "$work/files.f"

status=0
taskset -c "${CPUS:-0-2}" poppy sim -f "$work/files.f" --top scan_shift_tb -nospecify \
    +define+SCAN_CHAINS=$chains $defines --seed 1 --threads "${THREADS:-3}" \
    +chains="$work/chains.txt" > "$work/sim.log" 2>&1 || status=$?

grep -E '^FIGURE ' "$work/sim.log" || true
if [ "$status" -ne 0 ] || ! grep -q '^SCAN DONE' "$work/sim.log" || grep -qiE 'error|fatal' "$work/sim.log"; then
    grep -iE 'error|fatal|chain [0-9]+ step' "$work/sim.log" | head -20
    echo "check_scan: FAIL (exit $status, log $work/sim.log)"
    exit 1
fi
echo "check_scan: PASS"
