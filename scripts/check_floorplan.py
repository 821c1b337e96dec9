#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Floorplan and scan targets of a placed level
# ============================================================================

import argparse
import glob
import re
import sys
from collections import defaultdict

import layout_db as db

# ---------------------------------------------------------------- targets

TARGETS = {
    "partition": {
        "design": "svt_part",
        "flow": ["flow/*.tcl", "flow/svt_part/*.tcl"],
        "top_layer": "M5",
        "chains": 20,
        "extra_chains": 0,
    },
    "top": {
        "design": "hati_svt",
        "flow": ["flow/top/*.tcl"],
        "top_layer": "M7",
        "chains": 18,
        "extra_chains": 160,
    },
}
UTILIZATION_PCT = 53.0
CHAIN_LIMIT = 400
PART_CHAINS = 20
SYNCHRONIZER_FLOPS = 10
TOP_PIN_SIDES = [
    (r"dec_", "west"),
    (r"pre_", "east"),
    (r"s_axi_|clk$|rst_n$|axi_rst_n$|axi_clk_out$", "south"),
    (r"scan_", "north"),
]
EDGE_TOLERANCE = 0.01

faults = []


def figure(name, value):
    print(f"FIGURE {name} {value}")


def fault(text):
    faults.append(text)
    print(f"fail: {text}")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise SystemExit(f"unexpected routing layer name {name}")
    return int(match.group(1))


# ---------------------------------------------------------------- utilization


def check_utilization(design, masters, level):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    for component in design.components.values():
        master = masters[component.master]
        if db.is_filler(component.master):
            continue
        if master.is_block:
            macro_area += master.area
        else:
            cell_area += master.area
    utilization = 100.0 * (cell_area + macro_area) / core_area
    figure("core_area_um2", f"{core_area:.1f}")
    figure("std_cell_area_um2", f"{cell_area:.1f}")
    figure("macro_area_um2", f"{macro_area:.1f}")
    figure("utilization_pct", f"{utilization:.2f}")

    # Tree, hold and repeater cells are still to come, so the placed
    # partition must already lie under the final target.
    if level == "partition" and utilization > UTILIZATION_PCT:
        fault(f"placed utilization {utilization:.2f}% is already over the final {UTILIZATION_PCT}%")


def row_boxes(design):
    if not design.rows:
        raise SystemExit("DEF has no rows, so the core is unknown")
    scale = design.units
    starts = sorted({float(row[4]) / scale for row in design.rows})
    if len(starts) < 2:
        raise SystemExit("DEF has a single row")
    row_height = min(b - a for a, b in zip(starts, starts[1:]))
    boxes = []
    for row in design.rows:
        x, y = float(row[3]) / scale, float(row[4]) / scale
        count_x = int(row[7])
        step_x = float(row[11]) / scale
        boxes.append((x, y, x + count_x * step_x, y + row_height))
    return boxes


def core_box(design):
    boxes = row_boxes(design)
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


# ---------------------------------------------------------------- halos


def halo_widths(settings):
    """Reads the variables that the tap insertion passes as halo widths."""
    match = re.search(r"tapcell\b[^\n]*-halo_width_x\s+\$(\w+)[^\n]*-halo_width_y\s+\$(\w+)", settings)
    if not match:
        raise SystemExit("flow settings: no tapcell command with -halo_width_x and -halo_width_y variables")
    return db.tcl_value(settings, match.group(1)), db.tcl_value(settings, match.group(2))


def check_halos(design, masters, halo_x, halo_y, stage):
    figure("macro_halo_x_um", halo_x)
    figure("macro_halo_y_um", halo_y)
    zones = []
    for component in design.components.values():
        master = masters[component.master]
        if master.is_block and component.x is not None:
            x0, y0, x1, y1 = db.component_box(component, master)
            zones.append((component.name, (x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)))
    if not zones:
        fault("no macros are placed")
        return

    # Rows keep out of every halo, so that legalization cannot enter it
    rows_inside = sum(1 for box in row_boxes(design) for _, zone in zones if db.overlap(zone, box))
    figure("rows_in_macro_halos", rows_inside)
    if rows_inside:
        fault(f"{rows_inside} rows reach into a macro halo")

    # Global placement spreads cells off the rows, so cells are judged
    # only once they are legal. Cells are binned by x, so each halo meets
    # only its neighbours.
    if stage == "global":
        return
    bins = defaultdict(list)
    bin_width = 10.0
    for component in design.components.values():
        master = masters[component.master]
        if master.is_block or component.x is None:
            continue
        box = db.component_box(component, master)
        for index in range(int(box[0] // bin_width), int(box[2] // bin_width) + 1):
            bins[index].append((component.name, box))
    intruders = {}
    for macro, zone in zones:
        for index in range(int(zone[0] // bin_width), int(zone[2] // bin_width) + 1):
            for name, box in bins[index]:
                if db.overlap(zone, box):
                    intruders[name] = macro
    figure("cells_in_macro_halos", len(intruders))
    for name, macro in list(intruders.items())[:5]:
        print(f"  {name} lies inside the halo of {macro}")
    if intruders:
        fault(f"{len(intruders)} standard cells lie inside a macro halo")


# ---------------------------------------------------------------- pin sides


def pin_side(box, die):
    sides = []
    if abs(box[0] - die[0]) <= EDGE_TOLERANCE:
        sides.append("west")
    if abs(box[2] - die[2]) <= EDGE_TOLERANCE:
        sides.append("east")
    if abs(box[1] - die[1]) <= EDGE_TOLERANCE:
        sides.append("south")
    if abs(box[3] - die[3]) <= EDGE_TOLERANCE:
        sides.append("north")
    return sides


def expected_side(level, name):
    if level == "partition":
        return "south"
    for pattern, side in TOP_PIN_SIDES:
        if re.match(pattern, name):
            return side
    return None


def check_pins(design, level):
    wrong = []
    signal_pins = 0
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        signal_pins += 1
        box = db.pin_box(pin)
        want = expected_side(level, pin.name)
        if want is None:
            wrong.append(f"{pin.name} has no assigned edge")
            continue
        if box is None:
            wrong.append(f"{pin.name} is not placed")
            continue
        sides = pin_side(box, design.die)
        if want not in sides:
            wrong.append(f"{pin.name} on {'/'.join(sides) or 'no edge'}, wanted {want}")
    figure("signal_pins", signal_pins)
    figure("pins_off_side", len(wrong))
    for line in wrong[:8]:
        print(f"  {line}")
    if signal_pins == 0:
        fault("no signal pins in the DEF")
    if wrong:
        fault(f"{len(wrong)} signal pins are not on their edge")


# ---------------------------------------------------------------- macro orientation


def facing(component, master):
    """The side of the placed macro that its signal pins face."""
    xs, ys = [], []
    for pin, boxes in master.pin_boxes.items():
        if pin in master.supplies:
            continue
        for x0, y0, x1, y1 in boxes:
            x, y = db.transform((x0 + x1) / 2, (y0 + y1) / 2, master.width, master.height, component.orient)
            xs.append(x)
            ys.append(y)
    if not xs:
        raise SystemExit(f"LEF of {master.name} has no signal pin shapes")
    width, height = db.placed_size(master, component.orient)
    dx = sum(xs) / len(xs) / width - 0.5
    dy = sum(ys) / len(ys) / height - 0.5
    if abs(dx) >= abs(dy):
        return "east" if dx > 0 else "west"
    return "north" if dy > 0 else "south"


def script_orientations(settings):
    names = re.findall(r"place_macro\b[^\n]*-orientation\s+(\w+)", settings)
    mapping = {"R0": "N", "R180": "S", "MY": "FN", "MX": "FS", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}
    return {mapping.get(name, name) for name in names}


def check_partition_macros(design, masters, settings):
    core = core_box(design)
    centre_x = (design.die[0] + design.die[2]) / 2
    tolerance = 1.2
    wide, narrow = [], []
    for component in design.components.values():
        master = masters[component.master]
        if not master.is_block:
            continue
        entry = (component, master, db.component_box(component, master), facing(component, master))
        if master.name == "fakeram_256x128":
            wide.append(entry)
        elif master.name == "fakeram_256x64":
            narrow.append(entry)
        else:
            fault(f"unexpected macro {component.name} ({master.name})")
    figure("macros", len(wide) + len(narrow))
    if len(wide) != 2 or len(narrow) != 1:
        fault(f"expected two fakeram_256x128 and one fakeram_256x64, found {len(wide)} and {len(narrow)}")
        return

    allowed = script_orientations(settings)
    for component, master, box, side in wide + narrow:
        print(f"  {component.name} {master.name} {component.orient} at ({box[0]:.2f}, {box[1]:.2f}), pins face {side}")
        if component.orient not in allowed:
            fault(f"{component.name} is {component.orient}, which no place_macro in the floorplan script sets")

    # The far edge is the north edge, opposite the strip-side pins.
    wide.sort(key=lambda entry: entry[2][0])
    (west_inst, _, west_box, west_side), (east_inst, _, east_box, east_side) = wide
    for component, box in ((west_inst, west_box), (east_inst, east_box)):
        if abs(box[3] - core[3]) > tolerance:
            fault(f"{component.name} top at {box[3]:.2f} um is not at the far core edge {core[3]:.2f} um")
    gap = east_box[0] - west_box[2]
    figure("sram_pair_gap_um", f"{gap:.3f}")
    if gap < -1e-3 or gap > tolerance:
        fault(f"the two fakeram_256x128 are {gap:.2f} um apart, not back to back")
    pair_centre = (west_box[0] + east_box[2]) / 2
    figure("sram_pair_offset_um", f"{pair_centre - centre_x:.3f}")
    if abs(pair_centre - centre_x) > tolerance:
        fault(f"the fakeram_256x128 pair is centred at {pair_centre:.2f} um, not at the edge's middle {centre_x:.2f} um")
    if west_side != "west" or east_side != "east":
        fault(f"the fakeram_256x128 pins face {west_side} and {east_side}, wanted west and east")

    component, _, box, side = narrow[0]
    at_west = abs(box[0] - core[0]) <= tolerance
    at_east = abs(box[2] - core[2]) <= tolerance
    at_far = abs(box[3] - core[3]) <= tolerance
    if not at_far or not (at_west or at_east):
        fault(f"{component.name} is not in a far corner of the core")
    inward = "east" if at_west else "west"
    if side != inward:
        fault(f"{component.name} pins face {side}, not inward ({inward})")


def check_top_partitions(design, masters):
    """North-row partitions keep their strip-side pins facing south, and
    south-row partitions are mirrored so that theirs face north."""
    parts = [c for c in design.components.values() if c.master == "svt_part"]
    figure("partitions", len(parts))
    if len(parts) != 8:
        fault(f"expected 8 partitions, found {len(parts)}")
        return
    middle = (design.die[1] + design.die[3]) / 2
    for component in parts:
        master = masters["svt_part"]
        box = db.component_box(component, master)
        row_north = (box[1] + box[3]) / 2 > middle
        side = facing(component, master)
        want = "south" if row_north else "north"
        if side != want:
            fault(f"{component.name} ({component.orient}) pins face {side}, not the strip ({want})")


# ---------------------------------------------------------------- scan chains


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, connections in design.nets.items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net

    def master(self, inst):
        return self.masters[self.design.components[inst].master]

    def loads(self, net):
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                port = self.design.pins.get(pin)
                if port is not None and port.direction == "OUTPUT":
                    yield inst, pin
            elif self.master(inst).pins.get(pin) == "INPUT":
                yield inst, pin

    def output_net(self, inst):
        master = self.master(inst)
        outputs = [pin for pin, direction in master.pins.items() if direction == "OUTPUT"]
        if len(outputs) != 1:
            return None, None
        return self.net_of.get((inst, outputs[0])), outputs[0]


BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")


def is_scan_flop(master):
    return "SI" in master.pins and "SE" in master.pins


def is_flop(master):
    return master.name.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF"))


def buffered_nets(netlist, net):
    """A net and every net that carries its value behind buffers and
    pairs of inverters."""
    found = {net: 0}
    frontier = [net]
    while frontier:
        current = frontier.pop()
        for inst, pin in netlist.loads(current):
            if inst == "PIN":
                continue
            name = netlist.master(inst).name
            if not name.startswith(BUFFERS + INVERTERS):
                continue
            out, _ = netlist.output_net(inst)
            if out and out not in found:
                found[out] = found[current] ^ name.startswith(INVERTERS)
                frontier.append(out)
    return {name for name, inverted in found.items() if not inverted}


def next_stop(netlist, net, mode_nets):
    """Follows a chain net through buffers, inverters and scan_mode gates
    to the next scan input, partition scan pin or scan output port."""
    stops = []
    frontier = [(net, 0)]
    seen = {net}
    while frontier:
        current, inverted = frontier.pop()
        for inst, pin in netlist.loads(current):
            if inst == "PIN":
                if pin.startswith("scan_out["):
                    stops.append(("port", pin, inverted))
                continue
            master = netlist.master(inst)
            if is_scan_flop(master):
                if pin == "SI":
                    stops.append(("flop", inst, inverted))
                continue
            if master.is_block:
                if pin.startswith("scan_in["):
                    stops.append(("block", f"{inst}/{pin}", inverted))
                continue
            name = master.name
            passes = name.startswith(BUFFERS + INVERTERS)
            if name.startswith("AND2"):
                other = [p for p, d in master.pins.items() if d == "INPUT" and p != pin]
                passes = bool(other) and netlist.net_of.get((inst, other[0])) in mode_nets
            if not passes:
                continue
            out, _ = netlist.output_net(inst)
            if out and out not in seen:
                seen.add(out)
                frontier.append((out, inverted ^ name.startswith(INVERTERS)))
    return stops


def trace_chain(netlist, start_net, mode_nets, label):
    """Walks one chain from its input net; returns flops, inversions and the end."""
    flops = []
    inversions = 0
    net = start_net
    visited = set()
    while True:
        stops = next_stop(netlist, net, mode_nets)
        if len(stops) != 1:
            names = ", ".join(stop[1] for stop in stops[:4]) or "nothing"
            fault(f"{label}: after {len(flops)} flops the chain reaches {names}")
            return flops, inversions, None
        kind, name, inverted = stops[0]
        inversions += inverted
        if kind != "flop":
            return flops, inversions, (kind, name)
        if name in visited:
            fault(f"{label}: loops back to {name}")
            return flops, inversions, None
        visited.add(name)
        flops.append(name)
        master = netlist.master(name)
        out_pin = "QN" if "QN" in master.pins else "Q"
        inversions += out_pin == "QN"
        net = netlist.net_of.get((name, out_pin))
        if net is None:
            fault(f"{label}: {name} {out_pin} is unconnected")
            return flops, inversions, None


def port_net(netlist, port):
    pin = netlist.design.pins.get(port)
    return pin.net if pin else None


def check_scan(design, masters, level, part_table=None):
    """Returns the chain table: index -> (flops, inversions)."""
    table = {}
    netlist = Netlist(design, masters)
    targets = TARGETS[level]
    mode_net = port_net(netlist, "scan_mode")
    if mode_net is None:
        fault("no scan_mode port")
        return table
    mode_nets = buffered_nets(netlist, mode_net)

    scan_flops = {name for name, c in design.components.items() if is_scan_flop(masters[c.master])}
    plain_flops = sorted(name for name, c in design.components.items()
                         if is_flop(masters[c.master]) and not is_scan_flop(masters[c.master]))
    inputs = sorted((int(m.group(1)) for m in (re.fullmatch(r"scan_in\[(\d+)\]", p) for p in design.pins) if m))
    first = targets["extra_chains"]
    own = [index for index in inputs if index >= first]
    figure("scan_flops", len(scan_flops))
    figure("scan_chains", len(own))
    if len(own) != targets["chains"]:
        fault(f"{len(own)} own scan chains, expected {targets['chains']}")

    on_chain = set()
    longest = 0
    odd_chains = 0
    for index in own:
        label = f"chain {index}"
        start = port_net(netlist, f"scan_in[{index}]")
        flops, inversions, end = trace_chain(netlist, start, mode_nets, label)
        if end is None:
            continue
        if end != ("port", f"scan_out[{index}]"):
            fault(f"{label}: ends at {end[1]}, not scan_out[{index}]")
        if not flops:
            fault(f"{label}: holds no flops")
        longest = max(longest, len(flops))
        odd_chains += inversions % 2
        table[index] = (len(flops), inversions)
        if len(flops) > CHAIN_LIMIT:
            fault(f"{label}: {len(flops)} flops, over {CHAIN_LIMIT}")
        repeated = on_chain & set(flops)
        if repeated:
            fault(f"{label}: shares {len(repeated)} flops with another chain")
        on_chain |= set(flops)
    figure("scan_longest_chain", longest)
    figure("scan_inverting_chains", odd_chains)

    missing = scan_flops - on_chain
    figure("scan_flops_off_chain", len(missing))
    if missing:
        fault(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[:3]}")

    # Only the reset synchronizers of the top are left out of scan.
    allowed = [name for name in plain_flops if level == "top" and name.startswith("u_clock_reset.")]
    figure("non_scan_flops", len(plain_flops))
    if len(allowed) != len(plain_flops) or len(allowed) > SYNCHRONIZER_FLOPS:
        fault(f"{len(plain_flops)} flops are not scan flops, such as {plain_flops[:3]}")

    if level == "top":
        check_partition_chains(netlist, mode_nets, part_table, table)
    return table


def check_partition_chains(netlist, mode_nets, part_table, table):
    """Chains 20p to 20p+19 run from the top's ports into u_part<p> and back."""
    broken = 0
    for part in range(8):
        for chain in range(PART_CHAINS):
            index = PART_CHAINS * part + chain
            start = port_net(netlist, f"scan_in[{index}]")
            stops = next_stop(netlist, start, mode_nets) if start else []
            if [stop[:2] for stop in stops] != [("block", f"u_part{part}/scan_in[{chain}]")]:
                broken += 1
                fault(f"scan_in[{index}] does not reach u_part{part}/scan_in[{chain}] alone")
                continue
            inversions = stops[0][2]
            out = netlist.net_of.get((f"u_part{part}", f"scan_out[{chain}]"))
            stops = next_stop(netlist, out, mode_nets) if out else []
            if [stop[:2] for stop in stops] != [("port", f"scan_out[{index}]")]:
                broken += 1
                fault(f"u_part{part}/scan_out[{chain}] does not reach scan_out[{index}] alone")
                continue
            if part_table is not None and chain in part_table:
                flops, inner = part_table[chain]
                table[index] = (flops, inversions + stops[0][2] + inner)
    figure("partition_chains_broken", broken)


# ---------------------------------------------------------------- routing layers


def check_layers(design, settings, level):
    limit = layer_number(TARGETS[level]["top_layer"])
    settings_found = 0
    highest = 0
    for high in re.findall(r"-(?:signal|clock)\s+M\d+-(M\d+)", settings):
        settings_found += 1
        highest = max(highest, layer_number(high))
    for high in re.findall(r"-top_routing_layer\s+(M\d+)", settings):
        settings_found += 1
        highest = max(highest, layer_number(high))
    figure("routing_settings", settings_found)
    figure("routing_top_layer_setting", f"M{highest}")
    if settings_found == 0:
        fault("no routing layer settings found in the flow scripts")
    elif highest != limit:
        fault(f"flow routes up to M{highest}, the level's top layer is M{limit}")

    pin_layers = {pin.layer for pin in design.pins.values() if pin.use not in ("POWER", "GROUND") and pin.layer}
    over = sorted(layer for layer in pin_layers if layer_number(layer) > limit)
    if over:
        fault(f"signal pins on {over}, above M{limit}")


# ---------------------------------------------------------------- main


def read_table(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            index, flops, inversions = (int(word) for word in line.split())
            table[index] = (flops, inversions)
    if not table:
        raise SystemExit(f"{path} lists no chains")
    return table


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed level")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--stage", choices=["global", "placed"], default="global",
                        help="after global placement, or once the cells are legal")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, such as a partition abstract")
    parser.add_argument("--flow", action="append", default=[], help="flow scripts in place of the level's own")
    parser.add_argument("--chains", help="writes each traced chain: index, flops, inversions")
    parser.add_argument("--part-chains", help="the partition's chain table, for the top's table")
    args = parser.parse_args()

    targets = TARGETS[args.level]
    masters = db.read_lef(db.platform_lefs() + args.lef)
    design = db.read_def(args.def_file)
    if design.name != targets["design"]:
        fault(f"{args.def_file} holds {design.name}, not {targets['design']}")
    unknown = {c.master for c in design.components.values()} - set(masters)
    if unknown:
        raise SystemExit(f"no LEF for {sorted(unknown)[:5]}")
    unplaced = [c.name for c in design.components.values() if c.x is None]
    if unplaced:
        fault(f"{len(unplaced)} components are not placed, such as {unplaced[:3]}")
        return finish()

    patterns = args.flow or targets["flow"]
    paths = sorted({path for pattern in patterns for path in glob.glob(pattern)})
    if not paths:
        raise SystemExit(f"no flow scripts match {patterns}")
    settings = db.read_settings(paths)

    check_utilization(design, masters, args.level)
    check_halos(design, masters, *halo_widths(settings), args.stage)
    check_pins(design, args.level)
    if args.level == "partition":
        check_partition_macros(design, masters, settings)
    else:
        check_top_partitions(design, masters)
    part_table = read_table(args.part_chains) if args.part_chains else None
    table = check_scan(design, masters, args.level, part_table)
    if args.chains:
        with open(args.chains, "w") as handle:
            for index in sorted(table):
                handle.write(f"{index} {table[index][0]} {table[index][1]}\n")
    check_layers(design, settings, args.level)
    return finish()


def finish():
    if faults:
        print(f"check_floorplan: FAIL, {len(faults)} faults")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
