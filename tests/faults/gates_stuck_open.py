#!/usr/bin/env python3
# ============================================================================
# gates_stuck_open.py  Deliberate test bug: top gate enables never close
# ============================================================================
# Deliberate test bug for the gate monitor check. The first reset pipe
# stage is inverted in core_in_reset, so the strip, distributor, egress and
# counter gate enables stay high for ever after reset. No port shows it.

import re
import sys
from pathlib import Path

path = Path(sys.argv[1] if len(sys.argv) > 1 else "rtl/svt_clock_reset.sv")
text = path.read_text()
pattern = r"(assign core_in_reset = )~core_pipe_n\[0\]"
changed, count = re.subn(pattern, r"\1core_pipe_n[0]", text)
if count != 1:
    sys.exit(f"gates_stuck_open: expected one core_in_reset in {path}, found {count}")
path.write_text(changed)
print(f"gates_stuck_open: {path} changed")
