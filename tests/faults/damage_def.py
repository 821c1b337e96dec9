#!/usr/bin/env python3
# ============================================================================
# damage_def.py  Deliberate test bugs in a placed partition DEF
# ============================================================================
# Deliberate test bug: each mode damages one floorplan or scan feature of
# a built DEF in place, for the layout checks to find.

import re
import sys
from pathlib import Path


def macro_turned(text):
    # The steering SRAM turns its pins from east to west.
    return re.subn(r"(- u_store\.u_v\.u_ram fakeram_256x128 \+ (?:FIXED|PLACED) \( \d+ \d+ \) )FN ;",
                   r"\1N ;", text)


def pin_moved(text):
    # One tone pin moves from the strip-side edge to the far edge.
    die_top = re.search(r"DIEAREA \( \d+ \d+ \) \( \d+ (\d+) \)", text).group(1)
    pattern = r"(- ti_valid \+ NET ti_valid[^;]*?\+ PLACED \( \d+ )\d+( \) )N ;"
    return re.subn(pattern, rf"\g<1>{int(die_top) - 42}\2S ;", text, flags=re.S)


def chain_cut(text):
    # The first scan flop of chain 0 loses its scan input.
    return re.subn(r"(- scan_in_0_buffered \( scan_input_buffer_scan_in_0 Y \)) \( \S+ SI \)", r"\1", text)


def halo_row(text):
    # A full-width row is laid across the SRAMs and their halos.
    match = re.search(r"^ROW (\S+) (\S+) (\d+) (\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0 ;$", text, re.M)
    top = int(re.search(r"DIEAREA \( \d+ \d+ \) \( \d+ (\d+) \)", text).group(1))
    row = f"ROW ROW_fault {match.group(2)} {match.group(3)} {top - 1080 - 270 * 8} N DO {match.group(6)} BY 1 STEP {match.group(7)} 0 ;\n"
    return text[:match.start()] + row + text[match.start():], 1


def cell_in_halo(text):
    # A legal cell is moved onto the halo beside the low-word SRAM.
    match = re.search(r"- u_store\.u_h_lo\.u_ram fakeram_256x64 \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text)
    x, y = int(match.group(1)), int(match.group(2))
    pattern = r"(- \S+ (?:BUF|INV)\w+ \+ PLACED \( )\d+ \d+( \) )"
    return re.subn(pattern, rf"\g<1>{x + 1000} {y - 540}\2", text, count=1)


MODES = {
    "macro_turned": macro_turned,
    "pin_moved": pin_moved,
    "chain_cut": chain_cut,
    "halo_row": halo_row,
    "cell_in_halo": cell_in_halo,
}

if len(sys.argv) != 3 or sys.argv[1] not in MODES:
    sys.exit(f"usage: damage_def.py {{{'|'.join(MODES)}}} DEF")
path = Path(sys.argv[2])
text = path.read_text()
changed, count = MODES[sys.argv[1]](text)
if count < 1:
    sys.exit(f"damage_def: {sys.argv[1]} found nothing to change in {path}")
path.write_text(changed)
print(f"damage_def: {sys.argv[1]} applied to {path}")
