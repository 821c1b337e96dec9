#!/bin/bash
# ============================================================================
# check_part_bench.sh  Partition testbench in Poppy and Verilator
# ============================================================================
set -euo pipefail

usage="usage: tools/check_part_bench.sh [RTL_DIR [+PLUSARG ...]]"
rtl_dir=${1:-rtl}
rtl_dir=${rtl_dir%/}
shift $(( $# > 0 ? 1 : 0 ))
plusargs=("$@")
for arg in "${plusargs[@]}"; do
    [[ $arg == +* ]] || { echo "$usage"; exit 2; }
done

tag=${CHECK_TAG:-$(echo "$rtl_dir" | sed 's#^\./##; s#^build/##; s#^/##; s#/#_#g')}
work=build/checks/part_bench/$tag
cpus=${CPUS:-0-3}
mkdir -p "$work"

# ---------------------------------------------------------------- sources

parts=("$rtl_dir"/part_*.sv)
{
    echo "$rtl_dir/svt_pkg.sv"
    printf '%s\n' "${parts[@]}"
    echo "$rtl_dir/svt_part.sv"
    echo "$rtl_dir/svt_sram_256x128.sv"
    echo "$rtl_dir/svt_sram_256x64.sv"
    echo "$rtl_dir/svt_clock_gate.sv"
    echo "tb/scan/sram_models.v"
    echo "tb/scan/cell_models.v"
    echo "tb/part/svt_part_tb.sv"
} > "$work/files.f"

missing=0
for file in $(cat "$work/files.f") tests/cases/part_bound.stim tests/cases/part_bound.expect; do
    [ -f "$file" ] || { echo "check_part_bench: missing $file"; missing=1; }
done
for tool in poppy verilator; do
    command -v "$tool" > /dev/null || { echo "check_part_bench: $tool not found"; missing=1; }
done
if [ "$missing" -ne 0 ]; then
    echo "check_part_bench: FAIL ($rtl_dir)"
    exit 1
fi

# ---------------------------------------------------------------- log check

failed=0

judge() {
    local simulator=$1 status=$2 seconds=$3 log=$4
    local problems=()
    [ "$status" -eq 0 ] || problems+=("exit $status")
    grep -qx 'BENCH PASS' "$log" || problems+=("no BENCH PASS")
    if grep -qE 'BENCH FAIL|^%Error|^ERROR' "$log"; then
        problems+=("errors in the log")
    fi
    if [ "${#problems[@]}" -eq 0 ]; then
        echo "check_part_bench: $simulator PASS in $seconds s ($log)"
    else
        grep -E '^%Error|^ERROR|BENCH FAIL' "$log" | head -12 || true
        echo "check_part_bench: $simulator FAIL in $seconds s: ${problems[*]} ($log)"
        failed=1
    fi
}

# ---------------------------------------------------------------- Poppy

mkdir -p "$work/poppy"
start=$SECONDS
status=0
taskset -c "$cpus" timeout 600 poppy sim -f "$work/files.f" --top svt_part_tb \
    --timescale 1ns/1ps --seed 1 --threads 1 +period_ns=1 "${plusargs[@]}" \
    > "$work/poppy/run.log" 2>&1 || status=$?
judge poppy "$status" $((SECONDS - start)) "$work/poppy/run.log"

# ---------------------------------------------------------------- Verilator

# Registers and SRAMs start from random values, as in the sign-off run. The
# error limit lets the bench report every mismatch instead of stopping at
# the first $error.
mkdir -p "$work/verilator"
start=$SECONDS
status=0
taskset -c "$cpus" timeout 900 verilator --binary --timing -j 4 --timescale 1ns/1ps \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --top-module svt_part_tb -f "$work/files.f" --Mdir "$work/verilator/obj" -o bench \
    > "$work/verilator/build.log" 2>&1 || status=$?
if [ "$status" -eq 0 ]; then
    taskset -c "$cpus" timeout 600 "$work/verilator/obj/bench" +period_ns=1 \
        +verilator+rand+reset+2 +verilator+seed+7 +verilator+error+limit+100 \
        "${plusargs[@]}" > "$work/verilator/run.log" 2>&1 || status=$?
else
    grep -E '^%Error' "$work/verilator/build.log" | head -5 > "$work/verilator/run.log" || true
fi
judge verilator "$status" $((SECONDS - start)) "$work/verilator/run.log"

if [ "$failed" -ne 0 ]; then
    echo "check_part_bench: FAIL ($rtl_dir)"
    exit 1
fi
echo "check_part_bench: PASS ($rtl_dir)"
