#!/usr/bin/env python3
# ============================================================================
# damage_cells.py  Deliberate test bugs in a level's cell mix
# ============================================================================
# Deliberate test bug: each mode changes the cells of a built DEF in place,
# for the cell checks to find.

import re
import sys
from pathlib import Path


def slvt_swap(text):
    # Every regular-threshold logic cell becomes its SLVT twin.
    return re.subn(r"^(    - \S+ (?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_)R( )", r"\1SL\2", text, flags=re.M)


def hold_flood(text):
    # Hold repair has put two delay buffers in front of every flop. The
    # buffers are added at the core's corner, without nets.
    match = re.search(r"^COMPONENTS (\d+) ;$", text, flags=re.M)
    flops = len(re.findall(r"^    - \S+ SDFH", text, flags=re.M))
    count = 2 * flops
    cells = "".join(f"    - hold9{number:05d} HB4xp67_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;\n"
                    for number in range(count))
    total = int(match.group(1)) + count
    text = text[:match.start()] + f"COMPONENTS {total} ;\n" + cells + text[match.end() + 1:]
    return text, count


def channel_widened(text):
    # The north-east partition moves 6 um further east.
    pattern = r"(- u_part3 svt_part \+ (?:FIXED|PLACED) \( )(\d+)( \d+ \) )"
    return re.subn(pattern, lambda m: f"{m.group(1)}{int(m.group(2)) + 6000}{m.group(3)}", text)


MODES = {"slvt_swap": slvt_swap, "hold_flood": hold_flood, "channel_widened": channel_widened}

if len(sys.argv) != 3 or sys.argv[1] not in MODES:
    sys.exit(f"usage: damage_cells.py {{{'|'.join(MODES)}}} DEF")
path = Path(sys.argv[2])
changed, count = MODES[sys.argv[1]](path.read_text())
if count < 1:
    sys.exit(f"damage_cells: {sys.argv[1]} found nothing to change in {path}")
path.write_text(changed)
print(f"damage_cells: {sys.argv[1]} changed {count} places in {path}")
