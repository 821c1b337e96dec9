#!/usr/bin/env python3
# ============================================================================
# check_cells.py  Hold buffers, threshold mix, utilization and channels
# ============================================================================

import argparse
import glob
import gzip
import os
import re
import sys

import layout_db as db

# ---------------------------------------------------------------- targets

HOLD_AREA_PCT = 10.0
SLVT_CELLS_PCT = 28.0
UTILIZATION_PCT = 53.0
UTILIZATION_BAND_PCT = 2.0
CHANNEL_MAX_UM = 12.0
DESIGNS = {"partition": "svt_part", "top": "hati_svt"}

# Hold repair names every buffer it inserts hold<N>.
HOLD_NAME = re.compile(r"^hold\d+$")

faults = []


def figure(name, value):
    print(f"FIGURE {name} {value}")


def fault(text):
    faults.append(text)
    print(f"fail: {text}")


# ---------------------------------------------------------------- Liberty


def threshold_of_cells():
    """Maps every standard cell to the threshold flavour of the Liberty
    file that defines it, read from the typical corner."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SystemExit("FLOW_HOME is not set, so the kit's Liberty files cannot be found")
    flavours = {}
    for vt in ("RVT", "LVT", "SLVT"):
        paths = glob.glob(os.path.join(flow_home, "platforms/asap7/lib/NLDM", f"asap7sc7p5t_*_{vt}_TT_*.lib*"))
        if len(paths) < 5:
            raise SystemExit(f"expected five {vt} Liberty files at TT, found {len(paths)}")
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                for name in re.findall(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", handle.read(), re.M):
                    flavours[name] = vt
    return flavours


# ---------------------------------------------------------------- checks


def logic_cells(design, masters):
    """Placed standard cells, without fill, decap and taps."""
    for component in design.components.values():
        master = masters[component.master]
        if master.is_block or db.is_filler(component.master) or "WELLTAP" in master.kind:
            continue
        yield component, master


def check_hold(design, masters):
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    for component, master in logic_cells(design, masters):
        cell_area += master.area
        if HOLD_NAME.match(component.name):
            hold_count += 1
            hold_area += master.area
    share = 100.0 * hold_area / cell_area if cell_area else 0.0
    figure("cell_area_um2", f"{cell_area:.1f}")
    figure("hold_buffers", hold_count)
    figure("hold_buffer_area_um2", f"{hold_area:.2f}")
    figure("hold_buffer_area_pct", f"{share:.2f}")
    if cell_area == 0:
        fault("no standard cells")
    if share >= HOLD_AREA_PCT:
        fault(f"hold buffers take {share:.2f}% of cell area, the limit is under {HOLD_AREA_PCT}%")


def check_threshold(design, masters):
    flavours = threshold_of_cells()
    counts = {"RVT": 0, "LVT": 0, "SLVT": 0}
    unknown = set()
    for component, master in logic_cells(design, masters):
        vt = flavours.get(master.name)
        if vt is None:
            unknown.add(master.name)
            continue
        counts[vt] += 1
    total = sum(counts.values())
    for vt, count in counts.items():
        figure(f"{vt.lower()}_cells", count)
    share = 100.0 * counts["SLVT"] / total if total else 0.0
    figure("slvt_cells_pct", f"{share:.2f}")
    if unknown:
        fault(f"cells in no Liberty file: {sorted(unknown)[:5]}")
    if share > SLVT_CELLS_PCT:
        fault(f"SLVT is {share:.2f}% of cells, over {SLVT_CELLS_PCT}%")


def check_utilization(design, masters):
    boxes = []
    for row in design.rows:
        x, y = float(row[3]) / design.units, float(row[4]) / design.units
        boxes.append((x, y, x + int(row[7]) * float(row[11]) / design.units))
    if not boxes:
        raise SystemExit("DEF has no rows, so the core is unknown")
    starts = sorted({box[1] for box in boxes})
    row_height = min(b - a for a, b in zip(starts, starts[1:]))
    core_area = (max(b[2] for b in boxes) - min(b[0] for b in boxes)) * (starts[-1] + row_height - starts[0])
    used = sum(masters[c.master].area for c in design.components.values() if not db.is_filler(c.master))
    utilization = 100.0 * used / core_area
    figure("utilization_pct", f"{utilization:.2f}")
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_BAND_PCT:
        fault(f"utilization {utilization:.2f}% is not within {UTILIZATION_BAND_PCT} points of {UTILIZATION_PCT}%")


def check_channels(design, masters):
    parts = []
    for component in design.components.values():
        if component.master == "svt_part":
            parts.append((component.name, db.component_box(component, masters["svt_part"])))
    figure("partitions", len(parts))
    if len(parts) != 8:
        fault(f"expected 8 partitions, found {len(parts)}")
        return
    middle = (design.die[1] + design.die[3]) / 2
    widest, narrowest = 0.0, None
    for north in (True, False):
        row = sorted((p for p in parts if ((p[1][1] + p[1][3]) / 2 > middle) == north), key=lambda p: p[1][0])
        for (west_name, west), (east_name, east) in zip(row, row[1:]):
            gap = east[0] - west[2]
            widest = max(widest, gap)
            narrowest = gap if narrowest is None else min(narrowest, gap)
            if gap <= 0:
                fault(f"{west_name} and {east_name} overlap")
            elif gap > CHANNEL_MAX_UM:
                fault(f"channel between {west_name} and {east_name} is {gap:.2f} um, over {CHANNEL_MAX_UM} um")
    figure("channel_max_um", f"{widest:.2f}")
    figure("channel_min_um", f"{narrowest:.2f}")


# ---------------------------------------------------------------- main


def main():
    parser = argparse.ArgumentParser(description="hold buffers, threshold mix, utilization and channels of a level")
    parser.add_argument("level", choices=sorted(DESIGNS))
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, such as a partition abstract")
    args = parser.parse_args()

    masters = db.read_lef(db.platform_lefs() + args.lef)
    design = db.read_def(args.def_file, with_nets=False)
    if design.name != DESIGNS[args.level]:
        fault(f"{args.def_file} holds {design.name}, not {DESIGNS[args.level]}")
    unknown = {c.master for c in design.components.values()} - set(masters)
    if unknown:
        raise SystemExit(f"no LEF for {sorted(unknown)[:5]}")
    unplaced = [c.name for c in design.components.values() if c.x is None]
    if unplaced:
        fault(f"{len(unplaced)} components are not placed")

    check_hold(design, masters)
    check_threshold(design, masters)
    if args.level == "partition":
        check_utilization(design, masters)
    else:
        check_channels(design, masters)

    if faults:
        print(f"check_cells: FAIL, {len(faults)} faults")
        return 1
    print("check_cells: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
