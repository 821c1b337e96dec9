#!/bin/bash
# ============================================================================
# check_flat_timing.sh  Flat timing of both levels in laypnr
# ============================================================================
# tools/check_flat_timing.sh [top|partition]
set -euo pipefail

level=${1:-top}
work=${CHECK_DIR:-build/checks}/flat_$level
mkdir -p "$work"

# Netlists and parasitics as each level's sign-off run leaves them; in a
# pattern, %tag% stands for SS or FF and %corner% for slow or fast.
part_netlist=${PART_NETLIST:-build/signoff/svt_part/layout/final.v}
part_spef=${PART_SPEF:-build/signoff/svt_part/parasitics/%tag%.spef}
top_netlist=${TOP_NETLIST:-build/signoff/hati_svt/layout/final.v}
top_spef=${TOP_SPEF:-build/signoff/hati_svt/parasitics/%tag%.spef}

corner_file() {
    local pattern=$1 corner=$2 tag
    tag=$([ "$corner" = slow ] && echo SS || echo FF)
    pattern=${pattern//%corner%/$corner}
    echo "${pattern//%tag%/$tag}"
}

if [ "$level" = top ]; then
    export FLAT_TOP=hati_svt
    export FLAT_NETLISTS="$part_netlist $top_netlist"
    sdc_prefix=constraints/hati_svt
else
    export FLAT_TOP=svt_part
    export FLAT_NETLISTS="$part_netlist"
    sdc_prefix=constraints/svt_part
fi
export FLAT_REPORTS=$work

# ---------------------------------------------------------------- sessions

status=0
for mode in func shift; do
    for corner in slow fast; do
        export FLAT_MODE=$mode FLAT_CORNER=$corner
        export FLAT_SDC=${sdc_prefix}_$mode.sdc
        export FLAT_PART_SPEF=$(corner_file "$part_spef" $corner)
        export FLAT_TOP_SPEF=$(corner_file "$top_spef" $corner)
        for file in $FLAT_NETLISTS $FLAT_SDC $FLAT_PART_SPEF $([ "$level" = top ] && echo "$FLAT_TOP_SPEF"); do
            [ -f "$file" ] || { echo "check_flat_timing: missing $file"; exit 1; }
        done

        log=$work/${mode}_$corner.log
        taskset -c "${CPUS:-0-2}" laypnr -no_init -no_splash -exit -threads "${THREADS:-3}" \
            scripts/flat_timing.tcl > "$log" 2>&1 || true
        grep -E '^(FIGURE|fail:) ' "$log" || true
        if ! grep -q "^flat_timing $mode $corner: PASS" "$log"; then
            grep -E '^(Error|\[ERROR)' "$log" | head -5 || true
            echo "check_flat_timing: $mode $corner failed (log $log)"
            status=1
        fi
    done
done

# ---------------------------------------------------------------- placements

# Worst setup and hold slack of the paths through each partition's pins,
# one row a placement, from the FIGURE lines of the sessions above
if [ "$level" = top ]; then
    table=$work/placements.txt
    cat "$work"/{func,shift}_{slow,fast}.log 2>/dev/null | awk '
        BEGIN {
            mode[1] = "func"; mode[2] = "shift"; kind[1] = "setup"; kind[2] = "hold"
            corner[1] = "slow"; corner[2] = "fast"; tag[1] = "SS"; tag[2] = "FF"
        }
        $1 == "FIGURE" && match($2, /^flat_(setup|hold)_part[0-9]+_(func|shift)_(slow|fast)_ps$/) {
            split($2, word, "_")
            value[word[3] "," word[4] "," word[2] "," word[5]] = $3
            parts[word[3]] = 1
        }
        END {
            printf "%-9s", "placement"
            for (m = 1; m <= 2; m++) for (c = 1; c <= 2; c++) for (k = 1; k <= 2; k++)
                printf " %13s", mode[m] " " kind[k] " " tag[c]
            printf "\n"
            for (p = 0; ("part" p) in parts; p++) {
                printf "%-9s", "u_part" p
                for (m = 1; m <= 2; m++) for (c = 1; c <= 2; c++) for (k = 1; k <= 2; k++) {
                    key = "part" p "," mode[m] "," kind[k] "," corner[c]
                    printf " %13s", (key in value) ? value[key] : "-"
                }
                printf "\n"
            }
        }' > "$table"
    echo "check_flat_timing: boundary slack by placement (ps), $table"
    cat "$table"
    [ "$(grep -c '^u_part' "$table")" -eq 8 ] || { echo "check_flat_timing: not eight placements in the table"; status=1; }
fi

# The partition alone has no taps, no top and no paths between levels.
if [ "$level" != top ]; then
    echo "check_flat_timing: partition alone, so taps and paths between levels were not judged"
fi
[ "$status" -eq 0 ] && echo "check_flat_timing: PASS" || echo "check_flat_timing: FAIL"
exit "$status"
