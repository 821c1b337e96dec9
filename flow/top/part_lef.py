# ============================================================================
# part_lef.py  Partition abstract for the top: exact metal at the edge pins
# ============================================================================
#
# python3 flow/top/part_lef.py MERGED.lef EXACT.lef OUT.lef
#
# MERGED.lef is the partition's abstract with its obstructions merged (a
# small bloat), EXACT.lef the same abstract with the metal as drawn. Both
# come from the partition's views stage.
#
# The merged obstructions join the stubs that lead from the edge pins into
# the partition with their neighbours, and the pin shape itself ends 84 nm
# in, where its stub goes on as obstruction. Sign-off's routing check reads
# each pin as part of its top net, so every pin end that meets an
# obstruction breaks the M5 end-of-line keep-out, although the partition's
# real metal there is the pin's own stub. So, on each layer with edge pins:
#
#   - every drawn shape joined to an edge pin, directly or through another,
#     is the pin's own metal and joins the pin's port: the pin then ends
#     where its stub ends, at the via into the partition;
#   - within a window 0.2 um round each pin and its stub, the obstructions
#     are the drawn shapes of the other nets;
#   - outside the windows the merged obstructions stand, cut at the windows;
#   - each window is also an obstruction on the cut layer below the pin
#     layer, because the partition may drop its via right at the pin (the
#     abstract holds no cut shapes) and a via of the top beside it breaks
#     the cut spacing.
#
# Other layers keep the merged obstructions. The output states the counts,
# and the script stops if no pin is found or a pin's metal runs too far.

import re
import sys

merged_file, exact_file, target = sys.argv[1:4]

RECT = re.compile(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")
MARGIN = 0.2  # um round each pin and its stub, beyond any spacing rule's reach
EPS = 1e-6


def parse(lines):
    """Edge pins {(name, layer): [rects]} and obstructions [(layer, rect)]."""
    pins, obs = {}, []
    section, name, layer = None, None, None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and section is None:
            section, name = "pin", words[1]
        elif words[0] == "OBS" and section is None:
            section = "obs"
        elif words[0] == "END" and section == "pin" and words[1:] == [name]:
            section = None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif words[0] == "LAYER" and section:
            layer = words[1]
        elif section and RECT.match(line):
            box = tuple(map(float, RECT.match(line).groups()))
            if section == "pin":
                pins.setdefault((name, layer), []).append(box)
            else:
                obs.append((layer, box))
    return pins, obs


def overlaps(a, b):
    return a[0] < b[2] - EPS and b[0] < a[2] - EPS and a[1] < b[3] - EPS and b[1] < a[3] - EPS


merged_lines = open(merged_file).read().split("\n")
merged_pins, merged_obs = parse(merged_lines)
exact_pins, exact_obs = parse(open(exact_file).read().split("\n"))
if merged_pins != exact_pins:
    sys.exit("part_lef: the two abstracts differ in their pins")

# ---------------------------------------------------------------- edge pins

# Signal pins whose shapes start on the south edge; supply straps start
# inside the rows and are not edge pins.
edge = {key: boxes for key, boxes in merged_pins.items()
        if all(box[1] == 0.0 for box in boxes) and all(box[3] < 1.0 for box in boxes)}
if not edge:
    sys.exit("part_lef: no edge pins found")
layers = {layer for _, layer in edge}

# Drawn shapes joined to a pin, directly or through one another, are its
# own metal (its stub up to the via at its end): they join its port.
def joined(a, b):
    return ((a[0] < b[2] - EPS and b[0] < a[2] - EPS and a[1] <= b[3] + EPS and b[1] <= a[3] + EPS) or
            (a[1] < b[3] - EPS and b[1] < a[3] - EPS and a[0] <= b[2] + EPS and b[0] <= a[2] + EPS))


REACH = 40.0  # um: the deepest stub that the search follows
buckets = {}
for layer, box in exact_obs:
    if layer in layers and box[1] < REACH:
        for column in range(int(box[0]), int(box[2]) + 1):
            buckets.setdefault((layer, column), []).append(box)


def near(layer, box):
    found = set()
    for column in range(int(box[0] - 1), int(box[2]) + 2):
        found.update(buckets.get((layer, column), []))
    return found


extension = {}
windows = {}
for (name, layer), boxes in edge.items():
    stub, todo = set(), list(boxes)
    while todo:
        box = todo.pop()
        for other in near(layer, box):
            if other not in stub and other not in boxes and joined(box, other):
                stub.add(other)
                todo.append(other)
    shapes = list(boxes) + sorted(stub)
    x0, y0 = min(b[0] for b in shapes), min(b[1] for b in shapes)
    x1, y1 = max(b[2] for b in shapes), max(b[3] for b in shapes)
    if x1 - x0 > 1.0 or y1 > REACH - 1.0:
        sys.exit("part_lef: the metal joined to pin %s spans %.3f by %.3f um" % (name, x1 - x0, y1))
    extension[(name, layer)] = sorted(stub)
    windows.setdefault(layer, []).append((round(x0 - MARGIN, 3), 0.0, round(x1 + MARGIN, 3), round(y1 + MARGIN, 3)))
own = {(layer, box) for (name, layer), boxes in extension.items() for box in boxes}
depth = {layer: max(window[3] for window in boxes) for layer, boxes in windows.items()}
pin_boxes = {(layer, box) for (name, layer), boxes in edge.items() for box in boxes}


def subtract(box, cut):
    """Parts of box outside cut."""
    if not overlaps(box, cut):
        return [box]
    x0, y0, x1, y1 = box
    parts = []
    if cut[1] > y0:
        parts.append((x0, y0, x1, cut[1]))
    if cut[3] < y1:
        parts.append((x0, cut[3], x1, y1))
    low, high = max(y0, cut[1]), min(y1, cut[3])
    if cut[0] > x0:
        parts.append((x0, low, cut[0], high))
    if cut[2] < x1:
        parts.append((cut[2], low, x1, high))
    return parts


# ---------------------------------------------------------------- obstructions

# Per layer: merged obstructions on other layers as they are; on pin layers,
# merged ones outside the windows round each pin and its stub, and inside
# them the drawn shapes of other nets.
obstructions = {}
order = []
for layer, box in merged_obs:
    if layer not in obstructions:
        obstructions[layer] = []
        order.append(layer)
    parts = [box]
    if layer in windows and box[1] < depth[layer]:
        for window in windows[layer]:
            parts = [part for piece in parts for part in subtract(piece, window)]
    obstructions[layer].extend(parts)
kept_exact = 0
for layer, box in exact_obs:
    if layer not in layers or (layer, box) in own or (layer, box) in pin_boxes:
        continue
    if box[1] >= depth[layer]:
        continue
    for window in windows[layer]:
        if overlaps(box, window):
            obstructions.setdefault(layer, []).append((max(box[0], window[0]), max(box[1], window[1]),
                                                       min(box[2], window[2]), min(box[3], window[3])))
            kept_exact += 1
for layer in layers:
    if layer not in order:
        order.append(layer)
CUT_BELOW = {"M2": "V1", "M3": "V2", "M4": "V3", "M5": "V4", "M6": "V5", "M7": "V6"}
cut_windows = 0
for layer in sorted(layers):
    cut = CUT_BELOW[layer]
    obstructions.setdefault(cut, []).extend(windows[layer])
    cut_windows += len(windows[layer])
    if cut not in order:
        order.append(cut)
band = max(depth.values())

# ---------------------------------------------------------------- write

out = []
section, name = None, None
for line in merged_lines:
    words = line.split()
    if words[:1] == ["PIN"] and section is None:
        section, name = "pin", words[1]
    elif words[:1] == ["END"] and section == "pin" and words[1:] == [name]:
        section = None
    if words[:1] == ["OBS"] and section is None:
        section = "obs"
        out.append(line)
        for layer in order:
            out.append("    LAYER %s ;" % layer)
            for box in obstructions[layer]:
                out.append("     RECT  %.10g %.10g %.10g %.10g ;" % box)
        continue
    if section == "obs":
        if words == ["END"]:
            section = None
            out.append(line)
        continue
    out.append(line)
    if section == "pin" and words[:1] == ["LAYER"] and (name, words[1]) in extension:
        for box in extension[(name, words[1])]:
            out.append("        RECT  %.10g %.10g %.10g %.10g ;" % box)

open(target, "w").write("\n".join(out))
stubs = sum(len(boxes) for boxes in extension.values())
print("part_lef: %d edge pins on %s, %d stub shapes joined to them, windows up to %.3f um deep "
      "with %d drawn obstructions, %d merged obstructions kept or cut, %d windows on the cut layer below"
      % (len(edge), " ".join(sorted(layers)), stubs, band, kept_exact,
         sum(len(boxes) for boxes in obstructions.values()) - kept_exact - cut_windows, cut_windows))
