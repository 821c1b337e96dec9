#!/usr/bin/env python3
# ============================================================================
# damage_spef.py  Deliberate test bug: one clock branch made slow
# ============================================================================
# Deliberate test bug for the flat timing check: the wire resistance and
# capacitance of the clock nets whose names match a pattern are scaled in
# an extracted SPEF, so that branch arrives late.
# damage_spef.py SPEF [PATTERN] [FACTOR]

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
pattern = re.compile(sys.argv[2] if len(sys.argv) > 2 else r"clknet_2_0_\d+_clk$")
factor = float(sys.argv[3]) if len(sys.argv) > 3 else 40.0

lines = path.read_text().split("\n")
numbers = set()
for line in lines:
    match = re.match(r"^(\*\d+) (\S+)$", line)
    if match and pattern.search(match.group(2)):
        numbers.add(match.group(1))
if not numbers:
    sys.exit(f"damage_spef: no net in {path} matches {pattern.pattern}")

out = []
inside = False
section = None
for line in lines:
    words = line.split()
    if line.startswith("*D_NET "):
        inside = words[1] in numbers
        section = None
    elif line.startswith(("*CAP", "*RES", "*CONN")):
        section = line.strip()
    elif line.startswith("*END"):
        inside = False
    elif inside and section in ("*CAP", "*RES") and len(words) >= 3:
        words[-1] = f"{float(words[-1]) * factor:.6g}"
        line = " ".join(words)
    out.append(line)
path.write_text("\n".join(out))
print(f"damage_spef: {len(numbers)} nets scaled by {factor} in {path}")
