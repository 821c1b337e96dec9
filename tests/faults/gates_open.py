#!/usr/bin/env python3
# ============================================================================
# gates_open.py  Deliberate test bug: branch clock gates held open
# ============================================================================
# Deliberate test bug for the idle power check: the enable of every branch
# clock gate of the top netlist is tied high, so that the whole tree keeps
# toggling with no traffic.

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text, count = re.subn(r"(ICGx\w+_ASAP7_75t_\w+\s+\S+\s*\([^;]*?\.ENA\()[^()]*(\))", r"\g<1>1'b1\2", path.read_text())
if count < 8:
    sys.exit(f"gates_open: only {count} clock gates in {path}")
path.write_text(text)
print(f"gates_open: {count} clock gates held open in {path}")
