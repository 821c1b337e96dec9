# ============================================================================
# abstract_cover.py  Partition abstract after an ECO, against the top
# ============================================================================
#
# abstract_cover.py OLD.lef NEW.lef NEW_EXACT.lef TOP.def
# Fails unless the new abstract has the old one's size and pins, and no
# wire of the top on M2 to M9 comes within CLEARANCE of a drawn shape of
# the new layout that the old abstract left free, at any placement.

import re
import sys

import klayout.db as db

ROUTING = ["M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
UNITS = 1000
CLEARANCE = 200


def read_abstract(path):
    text = open(path).read()
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", text).groups()
    pins = re.findall(r"^\s*PIN\s.*?^\s*END\s+\S+", text, re.M | re.S)
    shapes = {}
    layer = None
    for line in text.splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)", line)
        if found:
            layer = found.group(1)
            shapes.setdefault(layer, db.Region())
            continue
        found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if found and layer:
            x1, y1, x2, y2 = (round(float(value) * UNITS) for value in found.groups())
            shapes[layer].insert(db.Box(x1, y1, x2, y2))
    return size, pins, {name: region.merged() for name, region in shapes.items()}


def top_layout(path):
    text = open(path).read()
    scale = UNITS / int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = [(name, round(int(x) * scale), round(int(y) * scale), orient) for name, x, y, orient in
              re.findall(r"-\s+(\S+)\s+svt_part\b.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components, re.S)]
    wires = {}
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    for layer, body in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)", nets):
        points = []
        for xs, ys in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", body):
            x = points[-1][0] if xs == "*" else round(int(xs) * scale)
            y = points[-1][1] if ys == "*" else round(int(ys) * scale)
            points.append((x, y))
        region = wires.setdefault(layer, db.Region())
        for (x1, y1), (x2, y2) in zip(points, points[1:] or points):
            region.insert(db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)).enlarged(40, 40))
    return places, wires


def placed(region, x, y, orient, width, height):
    transforms = {"N": db.Trans(0, False, x, y), "S": db.Trans(2, False, x + width, y + height),
                  "FN": db.Trans(2, True, x + width, y), "FS": db.Trans(0, True, x, y + height)}
    if orient not in transforms:
        raise SystemExit(f"abstract_cover: placement {orient} not handled")
    return region.transformed(transforms[orient])


def main(old_path, new_path, exact_path, top_path):
    failed = []
    old_size, old_pins, old_shapes = read_abstract(old_path)
    new_size, new_pins, _ = read_abstract(new_path)
    _, _, drawn = read_abstract(exact_path)
    if new_size != old_size:
        failed.append(f"size {new_size} against {old_size}")
    if new_pins != old_pins:
        changed = sum(1 for a, b in zip(new_pins, old_pins) if a != b) + abs(len(new_pins) - len(old_pins))
        failed.append(f"{changed} of {len(old_pins)} pins differ")
    print(f"abstract_cover: size {' by '.join(new_size)}, {len(new_pins)} pins")

    width, height = (round(float(value) * UNITS) for value in old_size)
    places, wires = top_layout(top_path)
    if not places:
        failed.append("no partition placed in the top")
    for layer in sorted(drawn):
        outside = (drawn[layer] - old_shapes.get(layer, db.Region())).merged()
        if outside.is_empty():
            continue
        box = outside.bbox()
        print(f"{layer}: {outside.area() / UNITS**2:.3f} um2 in {outside.count()} shapes beyond the old abstract, "
              f"within ({box.left / UNITS:.3f} {box.bottom / UNITS:.3f}) ({box.right / UNITS:.3f} {box.top / UNITS:.3f})")
        if layer not in ROUTING:
            continue
        for name, x, y, orient in places:
            near = placed(outside, x, y, orient, width, height).sized(CLEARANCE) & wires.get(layer, db.Region())
            if not near.is_empty():
                failed.append(f"{name} {layer}: top wires within {CLEARANCE / UNITS} um of new shapes at {near.bbox()}")
    print(f"abstract_cover: {len(places)} placements, top wires on {', '.join(sorted(wires))}")
    for line in failed:
        print("fail: " + line)
    print("abstract_cover: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: abstract_cover.py OLD.lef NEW.lef NEW_EXACT.lef TOP.def")
    sys.exit(main(*sys.argv[1:]))
