#!/usr/bin/env python3
# ============================================================================
# stored_bits.py  Forward cone of net bits to the output ports
# ============================================================================
"""Follow the given bits of one net forward through an elaborated netlist
(Yosys JSON, one flat module) and report every output port bit that they
can reach.

Registers, multiplexers, bitwise gates and memories are followed bit by
bit, so a memory lane reaches only the same lane of its read data. Every
other cell is taken as one whose every input reaches every output, which
can only make the cone larger.

    stored_bits.py JSON NET BITS --expect none|some

BITS is a list such as 0-2,15-17. With --expect none the check fails if
any output is reached, with --expect some if none is.
"""

import argparse
import json
import sys
from collections import defaultdict


def parse_bits(text):
    bits = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            bits.extend(range(int(low), int(high) + 1))
        else:
            bits.append(int(part))
    return bits


def signals(cell, port):
    return [bit for bit in cell["connections"].get(port, []) if isinstance(bit, int)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("net")
    parser.add_argument("bits")
    parser.add_argument("--expect", choices=["none", "some"], required=True)
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    tops = [name for name, module in design["modules"].items()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"stored_bits: FAIL (expected one top module, found {tops})")
    module = design["modules"][tops[0]]

    net = module["netnames"].get(args.net)
    if net is None:
        sys.exit(f"stored_bits: FAIL (no net {args.net} in {tops[0]})")
    start = []
    for index in parse_bits(args.bits):
        if index >= len(net["bits"]) or not isinstance(net["bits"][index], int):
            sys.exit(f"stored_bits: FAIL ({args.net}[{index}] is missing or constant)")
        start.append(net["bits"][index])

    # ------------------------------------------------------------ edges

    # signal bit -> signal bits it drives; memory lanes are nodes of their own
    edges = defaultdict(set)
    unknown = defaultdict(int)

    def all_to_all(cell):
        directions = cell["port_directions"]
        outputs = [bit for port, way in directions.items() if way == "output" for bit in signals(cell, port)]
        for port, way in directions.items():
            if way == "input":
                for bit in signals(cell, port):
                    edges[bit].update(outputs)

    def lane_to_lane(cell, inputs, controls, output):
        out = cell["connections"][output]
        for port in inputs:
            pins = cell["connections"].get(port, [])
            width = len(out)
            for position, bit in enumerate(pins):
                target = out[position % width]
                if isinstance(bit, int) and isinstance(target, int):
                    edges[bit].add(target)
        for port in controls:
            for bit in signals(cell, port):
                edges[bit].update(b for b in out if isinstance(b, int))

    def memory_width(name):
        if name not in module.get("memories", {}):
            sys.exit(f"stored_bits: FAIL (no memory {name})")
        return int(module["memories"][name]["width"])

    bitwise = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$bwmux"}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        connections = cell["connections"]
        if "port_directions" not in cell:
            sys.exit(f"stored_bits: FAIL (cell {name} of {kind} has no port directions)")
        if kind in bitwise:
            widths = {len(connections[port]) for port in ("A", "B", "S", "Y") if port in connections}
            if len(widths) == 1:
                lane_to_lane(cell, [p for p in ("A", "B", "S") if p in connections], [], "Y")
            else:
                all_to_all(cell)
        elif kind == "$mux":
            lane_to_lane(cell, ["A", "B"], ["S"], "Y")
        elif kind == "$pmux":
            lane_to_lane(cell, ["A", "B"], ["S"], "Y")
        elif kind.startswith("$") and ("dff" in kind or "dlatch" in kind):
            controls = [port for port, way in cell["port_directions"].items()
                        if way == "input" and port != "D"]
            lane_to_lane(cell, ["D"], controls, "Q")
        elif kind == "$memwr_v2":
            memory = ("memory", cell["parameters"]["MEMID"].lstrip("\\"))
            width = memory_width(memory[1])
            for position, bit in enumerate(connections["DATA"]):
                if isinstance(bit, int):
                    edges[bit].add((memory, position % width))
            for position, bit in enumerate(connections["EN"]):
                if isinstance(bit, int):
                    edges[bit].add((memory, position % width))
            for port in ("ADDR", "CLK"):
                for bit in signals(cell, port):
                    edges[bit].update((memory, lane) for lane in range(width))
        elif kind == "$memrd_v2":
            memory = ("memory", cell["parameters"]["MEMID"].lstrip("\\"))
            width = memory_width(memory[1])
            data = connections["DATA"]
            for position, bit in enumerate(data):
                if isinstance(bit, int):
                    edges[(memory, position % width)].add(bit)
            for port in ("ADDR", "EN", "CLK", "ARST", "SRST"):
                for bit in signals(cell, port):
                    edges[bit].update(b for b in data if isinstance(b, int))
        elif kind == "$meminit_v2":
            continue
        else:
            unknown[kind] += 1
            all_to_all(cell)

    # ------------------------------------------------------------ cone

    reached = set(start)
    work = list(start)
    while work:
        node = work.pop()
        for target in edges.get(node, ()):
            if target not in reached:
                reached.add(target)
                work.append(target)

    outputs = []
    for port, data in module["ports"].items():
        if data["direction"] in ("output", "inout"):
            outputs.extend(f"{port}[{i}]" for i, bit in enumerate(data["bits"]) if bit in reached)

    # ------------------------------------------------------------ report

    memories = sorted({node[0][1] for node in reached if isinstance(node, tuple)})
    named = sorted(name for name, data in module["netnames"].items()
                   if not data.get("hide_name") and any(b in reached for b in data["bits"]))
    print(f"stored_bits: {len(start)} bits of {args.net}, {len(reached)} nodes in the cone")
    print(f"stored_bits: taken whole: " + ", ".join(f"{k} {n}" for k, n in sorted(unknown.items())))
    print(f"stored_bits: memories reached: {', '.join(memories) or 'none'}")
    print(f"stored_bits: named nets reached: {len(named)}")
    for name in named[:40]:
        print(f"    {name}")
    print(f"stored_bits: output bits reached: {len(outputs)}")
    for name in outputs[:20]:
        print(f"    {name}")

    if args.expect == "none" and outputs:
        sys.exit("stored_bits: FAIL (the bits reach an output)")
    if args.expect == "some" and not outputs:
        sys.exit("stored_bits: FAIL (the bits reach no output)")
    print("stored_bits: PASS")


if __name__ == "__main__":
    main()
