#!/bin/bash
# ============================================================================
# check_merge_bound.sh  Egress merge bound against a broken round robin
# ============================================================================
set -euo pipefail

work=${CHECK_DIR:-build/checks}/merge_bound
fault=${MERGE_FAULT:-tests/faults/egress_pointer_column3.patch}
case_name=random
total_message="^BENCH FAIL $case_name cycle [0-9]*: merge: [0-9]* vectors between the two vectors of a refresh of partition [0-7] \\(line [0-9]*\\), limit 14\$"
partner_message='merge: [0-9]* vectors of partition'

rm -rf "$work"
mkdir -p "$work"

for file in "$fault" tests/cases/$case_name.stim tests/cases/$case_name.expect tb/hati_svt_tb.sv; do
    [ -f "$file" ] || { echo "check_merge_bound: missing $file"; exit 1; }
done

# ---------------------------------------------------------------- broken copy

# The fault leaves the round robin's pointer where it was when column 3 is
# taken, so column 3 keeps the port while it has vectors ready.
mkdir -p "$work/broken"
cp -r rtl "$work/broken/rtl"
patch -d "$work/broken" -p1 --no-backup-if-mismatch < "$fault" > "$work/patch.log" 2>&1 \
    || { echo "check_merge_bound: $fault does not apply"; exit 1; }

# ---------------------------------------------------------------- sources

kit_verilog=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
file_list() {
    echo "$1/svt_pkg.sv"
    ls "$1"/*.sv | grep -v '/svt_pkg\.sv$'
    echo "tb/scan/sram_models.v"
    echo "-v $kit_verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    echo "-v $kit_verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
    echo "tb/scan/cell_models.v"
    echo "tb/hati_svt_tb.sv"
}
file_list rtl > "$work/intact.f"
file_list "$work/broken/rtl" > "$work/broken.f"

# ---------------------------------------------------------------- runs

run() {
    local status=0
    local start=$SECONDS
    taskset -c "${CPUS:-0}" timeout 900 poppy sim -f "$work/$1.f" --top hati_svt_tb \
        --timescale 1ns/1ps -nospecify --seed 1 --threads 1 +test=$case_name +period_ns=1 \
        > "$work/$1.log" 2>&1 || status=$?
    echo "check_merge_bound: $1 ran in $((SECONDS - start)) s (exit $status)"
    return $status
}

failed=0
status=0
run intact || status=$?
log=$work/intact.log
if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -qE '^(ERROR|FATAL)|BENCH FAIL' "$log"; then
    echo "check_merge_bound: the intact RTL fails $case_name"
    failed=1
fi
grep -E '^merge: ' "$log" || { echo "check_merge_bound: no merge line in $log"; failed=1; }

# The testbench reports a failed check on its BENCH lines and ends with
# exit 0, so the broken copy is judged on those lines alone.
status=0
run broken || status=$?
log=$work/broken.log
if grep -q '^BENCH PASS' "$log" || ! grep -qE "^BENCH FAIL $case_name: [0-9]+ errors\$" "$log"; then
    echo "check_merge_bound: the broken round robin passes $case_name"
    failed=1
fi
total_failures=$(grep -cE "$total_message" "$log" || true)
[ "$total_failures" -gt 0 ] || { echo "check_merge_bound: no total bound failure"; failed=1; }
if grep -qE '^(ERROR|FATAL)' "$log" || grep "BENCH FAIL $case_name cycle" "$log" | grep -vqE "$total_message"; then
    echo "check_merge_bound: the broken copy fails on more than the total bound"
    grep 'BENCH FAIL' "$log" | grep -vE "$total_message" | head -5 || true
    failed=1
fi
grep -q "$partner_message" "$log" && { echo "check_merge_bound: the partner bound failed too"; failed=1; }
grep -E '^merge: ' "$log" || true
echo "FIGURE broken_total_failures $total_failures"

if [ "$failed" -ne 0 ]; then
    echo "check_merge_bound: FAIL (logs in $work)"
    exit 1
fi
echo "check_merge_bound: PASS"
