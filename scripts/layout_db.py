# ============================================================================
# layout_db.py  DEF and LEF reader for the layout checks
# ============================================================================

import glob
import gzip
import os
import re

# ---------------------------------------------------------------- LEF


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}          # name -> direction
        self.pin_boxes = {}     # name -> list of (x0, y0, x1, y1) in um
        self.supplies = set()

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def area(self):
        return self.width * self.height


def read_lef(paths, masters=None):
    masters = {} if masters is None else masters
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            master = None
            pin = None
            in_port = False
            for line in handle:
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if head == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                    pin = None
                elif master is None:
                    continue
                elif head == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
                elif head == "CLASS" and pin is None:
                    master.kind = " ".join(w for w in words[1:] if w != ";")
                elif head == "SIZE" and pin is None:
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif head == "PIN":
                    pin = words[1]
                    master.pins[pin] = "INPUT"
                    master.pin_boxes[pin] = []
                elif pin is not None and head == "DIRECTION":
                    master.pins[pin] = words[1]
                elif pin is not None and head == "USE" and words[1] in ("POWER", "GROUND"):
                    master.supplies.add(pin)
                elif pin is not None and head == "PORT":
                    in_port = True
                elif pin is not None and head == "RECT" and in_port:
                    values = [float(w) for w in words[1:5]]
                    master.pin_boxes[pin].append(tuple(values))
                elif pin is not None and head == "END":
                    if in_port:
                        in_port = False
                    elif len(words) > 1 and words[1] == pin:
                        pin = None
    return masters


def platform_lefs():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SystemExit("FLOW_HOME is not set, so the kit's LEF files cannot be found")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    paths = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths += [os.path.join(lef_dir, name) for name in ("fakeram_256x128.lef", "fakeram_256x64.lef")]
    for path in paths:
        if not os.path.exists(path):
            raise SystemExit(f"missing LEF {path}")
    if len(paths) < 5:
        raise SystemExit(f"expected three standard-cell LEF files in {lef_dir}")
    return paths


# ---------------------------------------------------------------- DEF


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Pin:
    __slots__ = ("name", "net", "direction", "use", "layer", "box", "x", "y", "orient")

    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = None
        self.use = "SIGNAL"
        self.layer = None
        self.box = None
        self.x = None
        self.y = None
        self.orient = "N"


class Design:
    def __init__(self):
        self.name = None
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}             # net -> list of (instance or "PIN", pin)
        self.routed_layers = set()


def _statements(handle, end_word):
    """Yields the words of each '- ... ;' statement up to END <section>."""
    words = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END " + end_word):
            return
        if not stripped:
            continue
        words.extend(stripped.split())
        if stripped.endswith(";"):
            yield words
            words = []
    raise SystemExit(f"DEF ends inside its {end_word} section")


def unescape(name):
    return name.replace("\\", "")


def read_def(path, with_nets=True):
    design = Design()
    if not os.path.exists(path):
        raise SystemExit(f"missing DEF {path}")
    opener = gzip.open if path.endswith(".gz") else open
    sections_seen = set()
    with opener(path, "rt") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "DESIGN":
                design.name = words[1]
            elif head == "UNITS":
                design.units = float(words[3])
            elif head == "DIEAREA":
                numbers = [float(w) / design.units for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                xs, ys = numbers[0::2], numbers[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                design.rows.append(words)
            elif head == "COMPONENTS":
                sections_seen.add(head)
                _read_components(handle, design)
            elif head == "PINS":
                sections_seen.add(head)
                _read_pins(handle, design)
            elif head == "NETS" and with_nets:
                sections_seen.add(head)
                _read_nets(handle, design)
    needed = {"COMPONENTS", "PINS"} | ({"NETS"} if with_nets else set())
    if design.die is None or needed - sections_seen:
        raise SystemExit(f"{path}: no DIEAREA or missing sections {sorted(needed - sections_seen)}")
    return design


def _read_components(handle, design):
    scale = design.units
    for words in _statements(handle, "COMPONENTS"):
        name, master = unescape(words[1]), words[2]
        status, x, y, orient = "UNPLACED", None, None, "N"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                status = word
                x = float(words[index + 2]) / scale
                y = float(words[index + 3]) / scale
                orient = words[index + 5]
                break
        design.components[name] = Component(name, master, status, x, y, orient)


def _read_pins(handle, design):
    scale = design.units
    for words in _statements(handle, "PINS"):
        pin = Pin(unescape(words[1]))
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                pin.net = unescape(words[index + 1])
            elif word == "DIRECTION":
                pin.direction = words[index + 1]
            elif word == "USE":
                pin.use = words[index + 1]
            elif word == "LAYER" and pin.box is None:
                pin.layer = words[index + 1]
                numbers = []
                probe = index + 2
                while len(numbers) < 4 and probe < len(words):
                    if re.fullmatch(r"-?\d+", words[probe]):
                        numbers.append(float(words[probe]) / scale)
                    probe += 1
                pin.box = tuple(numbers)
            elif word in ("PLACED", "FIXED", "COVER") and pin.x is None:
                pin.x = float(words[index + 2]) / scale
                pin.y = float(words[index + 3]) / scale
                pin.orient = words[index + 5]
            index += 1
        design.pins[pin.name] = pin


def _read_nets(handle, design):
    for words in _statements(handle, "NETS"):
        name = unescape(words[1])
        connections = []
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] == "(":
                connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
                index += 4
            else:
                index += 1
        design.nets[name] = connections
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                design.routed_layers.add(words[index + 1])


# ---------------------------------------------------------------- geometry

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def transform(x, y, width, height, orient):
    """Maps a point of a master, origin at its lower left, into the placed
    instance's frame, whose lower left is the DEF location."""
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FW":
        return y, x
    if orient == "FE":
        return height - y, width - x
    raise ValueError(f"unknown orientation {orient}")


def placed_size(master, orient):
    if orient in ("W", "E", "FW", "FE"):
        return master.height, master.width
    return master.width, master.height


def component_box(component, master):
    width, height = placed_size(master, component.orient)
    return (component.x, component.y, component.x + width, component.y + height)


def pin_box(pin):
    if pin.box is None or pin.x is None:
        return None
    x0, y0, x1, y1 = pin.box
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        if pin.orient in ("N", "FN"):
            corners.append((x if pin.orient == "N" else -x, y))
        elif pin.orient in ("S", "FS"):
            corners.append((-x if pin.orient == "S" else x, -y))
        elif pin.orient in ("W", "FW"):
            corners.append((-y, x) if pin.orient == "W" else (y, x))
        else:
            corners.append((y, -x) if pin.orient == "E" else (-y, -x))
    xs = [pin.x + c[0] for c in corners]
    ys = [pin.y + c[1] for c in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def overlap(a, b, margin=1e-4):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def is_filler(master_name):
    return master_name.startswith(("FILLER", "DECAP"))


# ---------------------------------------------------------------- flow settings


def read_settings(paths):
    """Joins the flow scripts' text, with line continuations folded."""
    text = []
    for path in paths:
        if not os.path.exists(path):
            raise SystemExit(f"missing flow script {path}")
        with open(path) as handle:
            text.append(handle.read().replace("\\\n", " "))
    return "\n".join(text)


def tcl_value(text, name):
    """Value of a plain 'set name number' in the flow scripts; exactly one."""
    values = set(re.findall(rf"^\s*set\s+{re.escape(name)}\s+([-0-9.]+)\s*$", text, re.M))
    if len(values) != 1:
        raise SystemExit(f"flow settings: expected one numeric 'set {name}', found {sorted(values) or 'none'}")
    return float(values.pop())
