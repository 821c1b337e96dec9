#!/bin/bash
# ============================================================================
# check_fourstate.sh  Four-state reset simulation of the RTL in Poppy
# ============================================================================
set -euo pipefail

rtl_dir=${RTL_DIR:-rtl}
work=${CHECK_DIR:-build/checks}/fourstate
kit_verilog=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
mkdir -p "$work"

# ---------------------------------------------------------------- sources

{
    echo "$rtl_dir/svt_pkg.sv"
    ls "$rtl_dir"/*.sv | grep -v '/svt_pkg\.sv$'
    echo "$kit_verilog/fakeram_256x128.v"
    echo "$kit_verilog/fakeram_256x64.v"
    echo "-v $kit_verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    echo "-v $kit_verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
    echo "tb/scan/cell_models.v"
    echo "tb/fourstate/hati_svt_fourstate_tb.sv"
} > "$work/files.f"

for file in $(grep -v '^-v' "$work/files.f") $(sed -n 's/^-v //p' "$work/files.f"); do
    [ -f "$file" ] || { echo "check_fourstate: missing $file"; exit 1; }
done

# ---------------------------------------------------------------- run

# Registers and memories start unknown, which is Poppy's four-state default.
status=0
taskset -c "${CPUS:-0-2}" poppy sim -f "$work/files.f" --top hati_svt_fourstate_tb \
    --timescale 1ns/1ps -nospecify --seed 1 --threads 1 \
    > "$work/sim.log" 2>&1 || status=$?

grep -E '^FIGURE ' "$work/sim.log" || true
if [ "$status" -ne 0 ] || ! grep -q '^FOURSTATE DONE' "$work/sim.log" \
        || grep -qiE 'error|assert' "$work/sim.log"; then
    grep -iE 'error|unknown|watchdog|assert' "$work/sim.log" | head -20
    echo "check_fourstate: FAIL (exit $status, log $work/sim.log)"
    exit 1
fi
echo "check_fourstate: PASS"
