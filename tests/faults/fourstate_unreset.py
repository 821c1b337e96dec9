#!/usr/bin/env python3
# ============================================================================
# fourstate_unreset.py  Deliberate test bug: write response left unreset
# ============================================================================
# Deliberate test bug for the four-state check. The reset branch of the
# s_axi_bvalid register keeps its old value, so the output stays unknown
# from an unknown start until a response is taken.

import re
import sys
from pathlib import Path

path = Path(sys.argv[1] if len(sys.argv) > 1 else "rtl/svt_axi_regs.sv")
text = path.read_text()
pattern = r"(if \(!axi_reset_n\) begin\s*\n\s*)s_axi_bvalid <= 1'b0;"
changed, count = re.subn(pattern, r"\1s_axi_bvalid <= s_axi_bvalid;", text)
if count != 1:
    sys.exit(f"fourstate_unreset: expected one reset of s_axi_bvalid in {path}, found {count}")
path.write_text(changed)
print(f"fourstate_unreset: {path} changed")
