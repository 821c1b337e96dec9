#!/bin/bash
# ============================================================================
# check_monitors.sh  Gate closing and normalizer monitors in Poppy
# ============================================================================
set -euo pipefail

rtl_dir=${RTL_DIR:-rtl}
work=${CHECK_DIR:-build/checks}/monitors
mkdir -p "$work"

# ---------------------------------------------------------------- sources

kit_verilog=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
{
    echo "$rtl_dir/svt_pkg.sv"
    ls "$rtl_dir"/*.sv | grep -v '/svt_pkg\.sv$'
    echo "tb/scan/sram_models.v"
    echo "-v $kit_verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    echo "-v $kit_verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
    echo "tb/scan/cell_models.v"
    echo "tb/monitors/svt_gate_monitor.sv"
    echo "tb/monitors/svt_norm_monitor.sv"
    echo "tb/monitors/svt_monitor_binds.sv"
    echo "tb/hati_svt_tb.sv"
} > "$work/files.f"

for file in $(grep -v '^-v' "$work/files.f") $(sed -n 's/^-v //p' "$work/files.f") \
        tests/cases/workload.stim tests/cases/numerics.stim; do
    [ -f "$file" ] || { echo "check_monitors: missing $file"; exit 1; }
done

# ---------------------------------------------------------------- runs

# workload holds the long idle window of the power figures, numerics drives
# the power accumulator closest to its floor, and reset_phase ends traffic
# with tones that are dropped while disabled, the latest closing of the
# distributor and counter gates. The kit's SRAM models OR each write into
# the old word, so the project's own models stand in for them.
runs=(workload numerics reset_phase)
refresh_runs=" workload numerics "

failed=0
for run in "${runs[@]}"; do
    log=$work/$run.log
    start=$SECONDS
    status=0
    taskset -c "${CPUS:-0}" timeout 600 poppy sim -f "$work/files.f" --top hati_svt_tb \
        --timescale 1ns/1ps -nospecify --seed 1 --threads 1 +test=$run +period_ns=1 \
        > "$log" 2>&1 || status=$?
    echo "check_monitors: $run ran in $((SECONDS - start)) s (exit $status)"

    problems=()
    [ "$status" -eq 0 ] || problems+=("simulator exit $status")
    grep -q '^BENCH PASS' "$log" || problems+=("no BENCH PASS")
    if grep -qE '^(ERROR|FATAL)|BENCH FAIL' "$log"; then
        problems+=("errors in the log")
    fi
    [ "$(grep -c '^MONITOR gate ' "$log")" -eq 16 ] || problems+=("not 16 gate count lines")
    if grep -E '^MONITOR gate ' "$log" | grep -q ' checked 0$'; then
        problems+=("a gate was never checked")
    fi
    if [[ $refresh_runs == *" $run "* ]]; then
        [ "$(grep -c '^MONITOR norm ' "$log")" -eq 8 ] || problems+=("not 8 normalizer count lines")
        if grep -E '^MONITOR norm ' "$log" | grep -q ' uses 0 '; then
            problems+=("a normalizer was never used")
        fi
    fi

    # The idle window of the workload must lie inside one checked quiet stretch
    if [ "$run" = workload ]; then
        idle_from=$(sed -n 's/^FIGURE idle_from_ns \([0-9]*\)$/\1/p' "$log")
        idle_to=$(sed -n 's/^FIGURE idle_to_ns \([0-9]*\)$/\1/p' "$log")
        read -r quiet_from quiet_to < <(sed -n 's/^MONITOR quiet .* from_ns \([0-9]*\) to_ns \([0-9]*\)$/\1 \2/p' "$log") || true
        if [ -z "${idle_from:-}" ] || [ -z "${idle_to:-}" ] || [ -z "${quiet_from:-}" ] \
                || [ "$quiet_from" -gt "$idle_from" ] || [ "$quiet_to" -lt "$idle_to" ]; then
            problems+=("idle window ${idle_from:-?}-${idle_to:-?} ns not inside a quiet stretch")
        fi
    fi

    if [ "${#problems[@]}" -ne 0 ]; then
        grep -E '^ERROR' "$log" | head -10 || true
        for problem in "${problems[@]}"; do
            echo "check_monitors: $run: $problem"
        done
        failed=1
    fi
done

# ---------------------------------------------------------------- figures

logs=()
for run in "${runs[@]}"; do logs+=("$work/$run.log"); done
grep -h '^MONITOR gate ' "${logs[@]}" \
    | awk '{ if (!($3 in latest) || $5 > latest[$3]) latest[$3] = $5; bound[$3] = $7; order[$3] = NR }
           END { for (gate in latest) printf "%d FIGURE close_cycles_%s %d bound %d\n", order[gate], gate, latest[gate], bound[gate] }' \
    | sort -n | cut -d' ' -f2-
smallest=$(grep -h '^MONITOR norm ' "${logs[@]}" | awk '$5 > 0 { print $7 }' | sort -n | head -1)
echo "FIGURE norm_power_smallest ${smallest:-none}"

if [ "$failed" -ne 0 ]; then
    echo "check_monitors: FAIL (logs in $work)"
    exit 1
fi
echo "check_monitors: PASS"
