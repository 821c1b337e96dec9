#!/bin/bash
# ============================================================================
# check_stored_bits.sh  Unread vector store bits reach no output
# ============================================================================
set -euo pipefail

rtl_dir=${RTL_DIR:-rtl}
work=$(realpath -m "${CHECK_DIR:-build/checks}/stored_bits")
kit_verilog=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
mkdir -p "$work"

# Bits 0 to 2 of each of the eight 15-bit fields
unread=0-2,15-17,30-32,45-47,60-62,75-77,90-92,105-107
read_bit=93

rtl_files="svt_pkg.sv part_cmul.sv part_divider.sv part_egress.sv part_group.sv part_group_bound.sv part_isqrt.sv
           part_mac.sv part_normalize.sv part_refresh.sv part_store.sv part_tone_queue.sv
           svt_part.sv svt_sram_256x128.sv svt_sram_256x64.sv svt_clock_gate.sv"
sources=$(for file in $rtl_files; do printf '%s ' "$rtl_dir/$file"; done)

failed=0
for model in project kit; do
    case $model in
        project) models="tb/scan/sram_models.v" ;;
        kit)     models="$kit_verilog/fakeram_256x128.v $kit_verilog/fakeram_256x64.v" ;;
    esac
    for file in $sources $models tb/scan/cell_models.v; do
        [ -f "$file" ] || { echo "check_stored_bits: missing $file"; exit 1; }
    done

    # ------------------------------------------------------------ elaboration

    cat > "$work/$model.ys" <<EOF
read_slang $sources $models tb/scan/cell_models.v --top svt_part --ignore-assertions
hierarchy -top svt_part
proc
flatten
opt_clean
write_json $work/$model.json
EOF
    TMPDIR=/tmp yosys -q -l "$work/$model.log" "$work/$model.ys" > /dev/null 2>&1 \
        || { echo "check_stored_bits: elaboration with the $model SRAM models failed, see $work/$model.log"; exit 1; }

    # ------------------------------------------------------------ cones

    if python3 scripts/stored_bits.py "$work/$model.json" u_store.u_v.wdata $unread --expect none \
            > "$work/${model}_unread.txt"; then
        echo "check_stored_bits: $model models, unread bits reach no output"
    else
        echo "check_stored_bits: FAIL ($model models, unread bits, see $work/${model}_unread.txt)"
        failed=1
    fi

    # A bit that the refresh reads must reach the vector output, or the
    # cone is not being followed.
    if python3 scripts/stored_bits.py "$work/$model.json" u_store.u_v.wdata $read_bit --expect some \
            > "$work/${model}_read.txt"; then
        echo "check_stored_bits: $model models, bit $read_bit reaches $(sed -n 's/^stored_bits: output bits reached: //p' "$work/${model}_read.txt") output bits"
    else
        echo "check_stored_bits: FAIL ($model models, bit $read_bit, see $work/${model}_read.txt)"
        failed=1
    fi
done

[ "$failed" -eq 0 ] || exit 1
echo "check_stored_bits: PASS"
