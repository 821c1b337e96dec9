#!/bin/bash
# ============================================================================
# check_idle_power.sh  Idle against workload power of the final netlists
# ============================================================================
set -euo pipefail

work=${CHECK_DIR:-build/checks}/idle_power
mkdir -p "$work"

# Netlists and slow-corner parasitics as each level's sign-off run leaves them
part_netlist=${PART_NETLIST:-build/signoff/svt_part/layout/final.v}
part_spef=${PART_SPEF:-build/signoff/svt_part/parasitics/SS.spef}
top_netlist=${TOP_NETLIST:-build/signoff/hati_svt/layout/final.v}
top_spef=${TOP_SPEF:-build/signoff/hati_svt/parasitics/SS.spef}
period_ns=1

for file in "$part_netlist" "$part_spef" "$top_netlist" "$top_spef" tb/hati_svt_tb.sv tests/cases/workload.stim; do
    [ -f "$file" ] || { echo "check_idle_power: missing $file"; exit 1; }
done

cells=${CHECK_DIR:-build/checks}/cells.v
[ -s "$cells" ] || scripts/liberty_models.sh "$cells"
printf '%s\n' "$cells" tb/scan/cell_models.v tb/scan/sram_models.v "$part_netlist" "$top_netlist" \
    tb/hati_svt_tb.sv > "$work/files.f"

# simulate CPUS THREADS OPTIONS...
simulate() {
    local cpus=$1 threads=$2
    shift 2
    taskset -c "$cpus" poppy sim -f "$work/files.f" --top hati_svt_tb -nospecify --seed 1 --threads "$threads" \
        +test=workload +period_ns=$period_ns "$@"
}

# ---------------------------------------------------------------- reference run

# The netlists must pass the workload, and the run gives the windows.
status=0
simulate "${CPUS:-0-2}" "${THREADS:-3}" > "$work/workload.log" 2>&1 || status=$?
if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$work/workload.log"; then
    grep -E 'BENCH FAIL|rror' "$work/workload.log" | head -5
    echo "check_idle_power: the workload fails on the netlists (log $work/workload.log)"
    exit 1
fi

figure() {
    local value
    value=$(sed -n "s/^FIGURE $1 \([0-9]*\)$/\1/p" "$work/workload.log" | tail -1)
    [ -n "$value" ] || { echo "check_idle_power: the workload printed no $1" >&2; exit 1; }
    echo "$value"
}
idle_from=$(figure idle_from_ns)
idle_to=$(figure idle_to_ns)
symbol=$(figure symbol_cycles)

# The workload window is one symbol at the full rate, ending 100 cycles
# ahead of the idle mark so that the drain after the last symbol stays out.
work_to=$((idle_from - 100 * period_ns))
work_from=$((work_to - symbol * period_ns))
echo "FIGURE power_workload_from_ns $work_from"
echo "FIGURE power_workload_to_ns $work_to"
echo "FIGURE power_idle_from_ns $idle_from"
echo "FIGURE power_idle_to_ns $idle_to"
[ "$work_from" -gt 0 ] && [ "$idle_to" -gt "$idle_from" ] || { echo "check_idle_power: empty window"; exit 1; }

# ---------------------------------------------------------------- activity

# Activity is gathered from the start of the run whatever the window, so
# the two windows run side by side. Times are in the bench's 1 ps ticks.
run_window() {
    local name=$1 from=$2 to=$3 cpu=$4
    simulate "$cpu" 1 --activity "$work/$name.saif" --activity-scope hati_svt_tb.dut \
        --activity-from $((from * 1000)) -timeout $((to * 1000)) > "$work/$name.log" 2>&1 || true
    grep -q "(DURATION $(((to - from) * 1000)))" "$work/$name.saif" 2>/dev/null \
        || { echo "check_idle_power: no $name activity for the whole window (log $work/$name.log)"; return 1; }
}
cpus=(${CPUS_LIST:-0 1})
run_window workload "$work_from" "$work_to" "${cpus[0]}" & workload_job=$!
run_window idle "$idle_from" "$idle_to" "${cpus[1]}" & idle_job=$!
wait "$workload_job" || status=1
wait "$idle_job" || status=1
[ "$status" -eq 0 ] || exit 1

# ---------------------------------------------------------------- power

# Estimates: activity comes from a zero-delay run, so glitches are left
# out. Power is read at the slow corner of the targets. The SRAMs' power is
# taken off both windows, since the target is standard-cell power.
export POWER_NETLISTS="$part_netlist $top_netlist"
export POWER_SPEFS="$top_spef {}"
for part in 0 1 2 3 4 5 6 7; do
    POWER_SPEFS="$POWER_SPEFS $part_spef u_part$part"
done
export POWER_SDC=constraints/hati_svt_func.sdc
export POWER_SCOPE=hati_svt_tb/dut
export POWER_WORKLOAD_SAIF=$work/workload.saif
export POWER_IDLE_SAIF=$work/idle.saif

status=0
taskset -c "${CPUS:-0-2}" laypnr -no_init -no_splash -exit -threads "${THREADS:-3}" scripts/idle_power.tcl \
    > "$work/power.log" 2>&1 || status=$?
grep -E '^FIGURE ' "$work/power.log" || true
if [ "$status" -ne 0 ] || ! grep -q '^idle_power: PASS' "$work/power.log"; then
    grep -E '^idle_power|^Error|\[ERROR' "$work/power.log" | head -5
    echo "check_idle_power: FAIL (log $work/power.log)"
    exit 1
fi
echo "check_idle_power: PASS"
