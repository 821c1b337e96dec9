#!/bin/bash
# ============================================================================
# prove_mutant.sh  Refresh mutant against the frozen RTL with eqcheck
# ============================================================================
#
# tools/prove_mutant.sh PATCH WORK_DIR
set -euo pipefail

patch_file=$(realpath "$1")
work=$(realpath -m "$2")
repo=$(pwd)
threads=${THREADS:-4}
cpus=${CPUS:-0-3}
lib_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
top=part_refresh_bounded

fail() {
    echo "prove_mutant: FAIL ($*)"
    exit 1
}

# eqcheck refuses paths through links and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/copy" "$work/synth" "$work/proof/in"

# ---------------------------------------------------------------- mutated copy

cp -r rtl "$work/copy/rtl"
patch -d "$work/copy" -p1 --no-backup-if-mismatch < "$patch_file" > "$work/patch.log" 2>&1 \
    || fail "patch does not apply, see $work/patch.log"

# Only the refresh may change, and new files may only add modules to it, so
# a proof of the refresh covers the whole copy.
differences=$(diff -rq rtl "$work/copy/rtl" || true)
changed=$(echo "$differences" | sed -n 's|^Files rtl/\([^ ]*\) and .* differ$|\1|p')
added=$(echo "$differences" | sed -n "s|^Only in $work/copy/rtl: ||p")
removed=$(echo "$differences" | sed -n 's|^Only in rtl: ||p')
[ -z "$removed" ] || fail "the patch removes $removed"
[ "$changed" = part_refresh.sv ] || fail "the patch changes '$changed', not part_refresh.sv alone"
for file in $added; do
    for module in $(sed -n 's/^module \([a-z_0-9]*\).*/\1/p' "$work/copy/rtl/$file"); do
        users=$(grep -lw "$module" "$work"/copy/rtl/*.sv | xargs -n1 basename | grep -vx "$file" || true)
        [ "$users" = part_refresh.sv ] || fail "$module of $file is used by '$users'"
    done
done
echo "prove_mutant: copy differs in part_refresh.sv${added:+, adds $added}"

# ---------------------------------------------------------------- bounded refresh

# Both sides see the accumulators through the same bound. The power
# accumulator starts each group at delta (2^14) and only adds squares, so
# values below 2^14 are left out of the claim.
{
    sed -n '/^module part_refresh$/,/^);/p' rtl/part_refresh.sv | sed "s/^module part_refresh\$/module $top/"
    cat <<'EOF'

  logic [27:0] power_a_bounded;
  logic [27:0] power_b_bounded;

  assign power_a_bounded = (power_a[27:14] == '0) ? (power_a | 28'h4000) : power_a;
  assign power_b_bounded = (power_b[27:14] == '0) ? (power_b | 28'h4000) : power_b;

  part_refresh u_refresh (
    .*,
    .power_a (power_a_bounded),
    .power_b (power_b_bounded)
  );

endmodule
EOF
} > "$work/$top.sv"

libs=""
for vt in RVT LVT SLVT; do
    for group in INVBUF_${vt}_SS_nldm_220122.lib.gz AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                 SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
        libs="$libs $lib_dir/asap7sc7p5t_$group"
    done
done
libs="$libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib"

# ---------------------------------------------------------------- golden

golden_files="$repo/rtl/svt_pkg.sv $(ls "$repo"/rtl/part_*.sv) $work/$top.sv"
taskset -c "$cpus" gatesyn ref --top $top --threads "$threads" $(for lib in $libs; do printf -- '--lib %s ' "$lib"; done) \
    --findings "$work/proof/in/findings.txt" -o "$work/proof/in/ref.v" $golden_files \
    > "$work/reference.log" 2>&1 || fail "reference, see $work/reference.log"

# ---------------------------------------------------------------- candidate

{
    echo "$work/copy/rtl/svt_pkg.sv"
    ls "$work"/copy/rtl/part_*.sv
    echo "$work/$top.sv"
} > "$work/synth/rtl_files.txt"
THREADS=$threads SYNTH_DERATE=1.10 taskset -c "$cpus" gatesyn tools/synth.tcl $top "$work/synth" \
    constraints/svt_part_func.sdc "$work/synth/rtl_files.txt" > "$work/synth/synth.log" 2>&1 \
    || fail "synthesis, see $work/synth/synth.log"
grep -F "[FLOW-040]" "$work/synth/synth.log" | grep -v FLOW-046 || true
cp "$work/synth/synth.v" "$work/proof/in/net.v"
cp -r "$work/synth/stages" "$work/proof/in/stages"

# ---------------------------------------------------------------- job

lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$work/proof/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: reset
reset: {rst_n: 0}
reset_cycles: 2
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
control_rule: off
threads: $threads
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
EOF

# ---------------------------------------------------------------- proof

cd "$work/proof"
status=0
start=$(date +%s)
taskset -c "$cpus" eqcheck --config job.yaml > run.log 2>&1 || status=$?
echo "prove_mutant: eqcheck exit $status after $(( $(date +%s) - start )) s"
grep -E "Verdict:" run.log || tail -5 run.log

if [ "$status" -eq 0 ] && grep -q '"verdict": *"EQUIVALENT"' report.json; then
    echo "prove_mutant: PASS"
    exit 0
fi
python3 -c "import json; print('prove_mutant: ' + json.load(open('report.json')).get('why', 'no reason given'))" 2>/dev/null || true
fail "eqcheck exit $status, log $work/proof/eqcheck.log, waves $work/proof/difference.vcd"
