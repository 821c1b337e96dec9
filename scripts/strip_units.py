#!/usr/bin/env python3
# ============================================================================
# strip_units.py  Extent of each strip unit along the top
# ============================================================================

import re
import statistics
import sys

UNITS = [
    ("Distributor",       ("u_ingress",)),
    ("Calibration table", ("u_cal_table",)),
    ("Strip stage 0",     ("u_strip0",)),
    ("Strip stage 1",     ("u_strip1",)),
    ("Strip stage 2",     ("u_strip2",)),
    ("Strip stage 3",     ("u_strip3",)),
    ("Egress",            ("u_egress",)),
    ("AXI registers",     ("u_axi_regs",)),
    ("Clock and reset",   ("u_clock_reset", "u_gate_")),
]

text = open(sys.argv[1]).read()
units_per_micron = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components, re.S)

print(f"{'Unit':<19} {'Cells':>6} {'10%':>7} {'Median':>7} {'90%':>7}")
for label, prefixes in UNITS:
    xs = sorted(int(x) / units_per_micron for name, x, _ in placed
                if name.replace("\\", "").startswith(prefixes))
    if not xs:
        sys.exit(f"strip_units: no cells of {label}")
    deciles = statistics.quantiles(xs, n=10)
    print(f"{label:<19} {len(xs):>6} {deciles[0]:>7.1f} {statistics.median(xs):>7.1f} {deciles[8]:>7.1f}")
