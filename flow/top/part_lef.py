# ============================================================================
# part_lef.py  Partition abstract without obstructions over its pins
# ============================================================================
#
# python3 flow/top/part_lef.py IN.lef OUT.lef
#
# The partition's abstract merges the pin stubs along its south edge into
# obstruction rows on M5, so every top wire that reaches a pin would short
# to them. Obstructions that start on the edge, no deeper than the pins,
# and overlap a pin of their layer are dropped. The pins are kept as they
# are. The thin rows on the pins' inner ends stay, since routing into them
# shorted to the partition's own wires.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read().split("\n")

rect = re.compile(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")

# ---------------------------------------------------------------- pins on the edge

pins = {}
layer = None
in_pin = False
for line in text:
    words = line.split()
    if words[:1] == ["PIN"]:
        in_pin = True
    elif words[:1] == ["END"] and in_pin and len(words) == 2 and words[1] not in ("PORT",):
        in_pin = False
    elif in_pin and words[:1] == ["LAYER"]:
        layer = words[1]
    elif in_pin and rect.match(line):
        x0, y0, x1, y1 = map(float, rect.match(line).groups())
        if y0 == 0.0:
            pins.setdefault(layer, []).append((x0, x1, y1))

depth = max(y1 for shapes in pins.values() for _, _, y1 in shapes)

# ---------------------------------------------------------------- obstructions

kept = []
dropped = 0
in_obs = False
for line in text:
    words = line.split()
    if words[:1] == ["OBS"]:
        in_obs = True
    elif in_obs and words[:1] == ["END"]:
        in_obs = False
    elif in_obs and words[:1] == ["LAYER"]:
        layer = words[1]
    elif in_obs and rect.match(line):
        x0, y0, x1, y1 = map(float, rect.match(line).groups())
        over_pin = any(x0 < pin_x1 and pin_x0 < x1 for pin_x0, pin_x1, _ in pins.get(layer, []))
        if y0 == 0.0 and y1 <= depth + 1e-6 and over_pin:
            dropped += 1
            continue
    kept.append(line)

open(target, "w").write("\n".join(kept))
print("part_lef: %d obstructions over edge pins dropped, pin depth %.3f um" % (dropped, depth))
