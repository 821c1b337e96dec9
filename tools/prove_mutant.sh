#!/bin/bash
# ============================================================================
# prove_mutant.sh  One unit's mutant against the frozen RTL with eqcheck
# ============================================================================
#
# tools/prove_mutant.sh UNIT CLAIM PATCH WORK_DIR
#   UNIT   a module of rtl/part_*.sv, part_refresh_bounded, part_refresh_stored
#          or svt_part
#   CLAIM  reset (free registers after a reset of rst_n), reset_chosen (the
#          same, with unreset registers chosen after the reset) or paired
# PROVE_BUDGET sets the wall-clock budget in seconds (900).
set -euo pipefail

top=$1
claim=$2
patch_file=$(realpath "$3")
work=$(realpath -m "$4")
repo=$(pwd)
threads=${THREADS:-4}
cpus=${CPUS:-0-3}
lib_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM

fail() {
    echo "prove_mutant: FAIL ($*)"
    exit 1
}

# The partition is proved with scan held off and with its SRAMs as boxes.
# The top shares the SRAM wrappers and the clock gate, so a patch may not
# change them.
unit=${top%_bounded}
unit=${unit%_stored}
part_files="svt_pkg.sv $(cd rtl && ls part_*.sv)"
constant_keys=""
if [ "$unit" = svt_part ]; then
    unit_files=$(echo $part_files svt_part.sv | tr ' ' '\n' | grep -vx svt_pkg.sv)
    part_files="$part_files svt_part.sv svt_sram_256x128.sv svt_sram_256x64.sv svt_clock_gate.sv"
    constant_keys="constants: {scan_en: 0, scan_mode: 0}"
else
    unit_files=$(grep -l "^module $unit\b" rtl/part_*.sv | xargs -r -n1 basename || true)
    [ -n "$unit_files" ] || fail "no module $unit in rtl/part_*.sv"
    [ "$(grep -c '^module' "rtl/$unit_files")" -eq 1 ] || fail "$unit_files holds more than $unit"
fi
case $claim in
    reset)  claim_keys="mode: reset
reset: {rst_n: 0}
reset_cycles: 2" ;;
    reset_chosen) claim_keys="mode: reset
reset: {rst_n: 0}
reset_cycles: 2
unset_registers: chosen_after_reset" ;;
    paired) claim_keys="registers: paired" ;;
    *)      fail "claim '$claim' is neither reset nor paired" ;;
esac

# eqcheck refuses paths through links and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/copy" "$work/synth" "$work/proof/in"

# ---------------------------------------------------------------- mutated copy

cp -r rtl "$work/copy/rtl"
patch -d "$work/copy" -p1 --no-backup-if-mismatch < "$patch_file" > "$work/patch.log" 2>&1 \
    || fail "patch does not apply, see $work/patch.log"

# Only the unit may change, and new files may only add modules to it, so
# a proof of the unit covers the whole copy.
differences=$(diff -rq rtl "$work/copy/rtl" || true)
changed=$(echo "$differences" | sed -n 's|^Files rtl/\([^ ]*\) and .* differ$|\1|p')
added=$(echo "$differences" | sed -n "s|^Only in $work/copy/rtl: ||p")
removed=$(echo "$differences" | sed -n 's|^Only in rtl: ||p')
[ -z "$removed" ] || fail "the patch removes $removed"
[ -n "$changed" ] || fail "the patch changes no file"
for file in $changed; do
    echo "$unit_files" | grep -qx "$file" || fail "the patch changes $file, which lies outside $unit"
done
for file in $added; do
    for module in $(sed -n 's/^module \([a-z_0-9]*\).*/\1/p' "$work/copy/rtl/$file"); do
        users=$(grep -lw "$module" "$work"/copy/rtl/*.sv | xargs -n1 basename | grep -vx "$file" || true)
        [ -n "$users" ] || fail "$module of $file is used nowhere"
        for user in $users; do
            echo "$unit_files" | grep -qx "$user" || fail "$module of $file is used by $user, outside $unit"
        done
    done
done
echo "prove_mutant: copy differs in" $changed${added:+, adds $added}

# ---------------------------------------------------------------- bounded refresh

# Both sides see the accumulators through the same bound. The power
# accumulator starts each group at delta (2^14) and only adds squares, so
# values below 2^14 are left out of the claim.
wrapper=""
if [ "$top" = part_refresh_bounded ]; then
    wrapper=$work/$top.sv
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
    } > "$wrapper"
elif [ "$top" = part_refresh_stored ]; then
    wrapper=$work/$top.sv
    {
        sed -n '/^module part_refresh$/,/^);/p' rtl/part_refresh.sv | sed "s/^module part_refresh\$/module $top/"
        cat <<'EOF'

  logic [127:0] v_wdata_full;

  part_refresh u_refresh (
    .*,
    .v_wdata (v_wdata_full)
  );

  // Bits 0 to 2 of each stored vector field, which the partition never reads back
  always_comb begin
    v_wdata = v_wdata_full;
    for (int field = 0; field < 8; field++)
      v_wdata[15*field +: 3] = '0;
  end

endmodule
EOF
    } > "$wrapper"
elif [ "$top" != "$unit" ]; then
    fail "no wrapper is known for $top"
fi

libs=""
for vt in RVT LVT SLVT; do
    for group in INVBUF_${vt}_SS_nldm_220122.lib.gz AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                 SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
        libs="$libs $lib_dir/asap7sc7p5t_$group"
    done
done
libs="$libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib"

# ---------------------------------------------------------------- golden

golden_files="$(for file in $part_files; do echo "$repo/rtl/$file"; done) $wrapper"
taskset -c "$cpus" gatesyn ref --top $top --threads "$threads" $(for lib in $libs; do printf -- '--lib %s ' "$lib"; done) \
    --findings "$work/proof/in/findings.txt" -o "$work/proof/in/ref.v" $golden_files \
    > "$work/reference.log" 2>&1 || fail "reference, see $work/reference.log"

# ---------------------------------------------------------------- candidate

{
    echo "$work/copy/rtl/svt_pkg.sv"
    ls "$work"/copy/rtl/part_*.sv
    for file in $part_files $added; do
        case $file in svt_pkg.sv|part_*.sv) ;; *) echo "$work/copy/rtl/$file" ;; esac
    done
    [ -z "$wrapper" ] || echo "$wrapper"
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
$claim_keys
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
control_rule: off${constant_keys:+
$constant_keys}
threads: $threads
budget_wall_s: ${PROVE_BUDGET:-900}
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
