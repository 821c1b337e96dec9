#!/usr/bin/env python3
# ============================================================================
# scan_cross.py  Deliberate test bug: two scan inputs swapped
# ============================================================================
# Deliberate test bug for the scan shift check: the scan inputs of two flops
# far apart in a stitched netlist are exchanged, so two chains cross while
# the DEF that gives the expected chains is unchanged.

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
inputs = list(re.finditer(r"\.SI\(([^()]*)\)", text))
if len(inputs) < 2000:
    sys.exit(f"scan_cross: only {len(inputs)} scan inputs in {path}")
first, second = inputs[10], inputs[1999]
text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
        + first.group(1) + text[second.end(1):])
path.write_text(text)
print(f"scan_cross: swapped {first.group(1).strip()} and {second.group(1).strip()} in {path}")
