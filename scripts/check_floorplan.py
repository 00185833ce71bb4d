#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import glob
import math
import re
import sys

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SLVT_CELL = re.compile(r"_ASAP7_75t_SL$")
PARTITION = "bin_engine"
BANK = "fakeram7_256x32"
TABLE = "fakeram7_64x256"

# Top floorplan, in microns
MARGIN = 5.0
SPINE = 30.0
ROW_CHANNEL = 8.0
BOTTOM_CHANNEL = 10.0
FOOT = 60.0
NOTCH_WIDTH = 130.0
PLAIN_CHANNEL_MAX = 10.0
RETURN_CORNER = 60.0
PLACE_TOLERANCE = 0.5
ROW_HEIGHT = 0.27

# Targets of the specification
PARTITION_UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 2.0
SLVT_MAX = 28.0
CHAINS_PER_PARTITION = 8
CHAIN_MAX = 600
TABLE_CLEARANCE = 15.0
FREE_AREA_DENSITY_MAX = 65.0
TOP_CHAINS = 15


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.misses = 0

    def measure(self, name, value, limit, ok):
        state = "ok  " if ok else "MISS"
        print(f"{state}  {name:<44} {value:<28} limit {limit}", flush=True)
        if not ok:
            self.misses += 1

    def fail(self, name, reason):
        print(f"MISS  {name:<44} {reason}", flush=True)
        self.misses += 1


def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def statements(words, start, end_word):
    # Collect the words of each '- name ... ;' statement up to the section's END
    found = []
    current = None
    for i in range(start, len(words)):
        word = words[i]
        if word == "END" and i + 1 < len(words) and words[i + 1] == end_word:
            return found, i
        if word == "-" and current is None:
            current = []
        elif word == ";" and current is not None:
            found.append(current)
            current = None
        elif current is not None:
            current.append(word)
    raise CheckError(f"section {end_word} has no END")


def points_after(words, index, count):
    points = []
    i = index
    while len(points) < count:
        if words[i] != "(":
            raise CheckError(f"expected a point at '{' '.join(words[i:i + 6])}'")
        points.append((words[i + 1], words[i + 2]))
        i += 4
    return points, i


class Lef:
    def __init__(self):
        self.macros = {}
        self.layers = {}
        self.vias = {}

    def read(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error}")
        text = re.sub(r"#[^\n]*", "", text)
        text = re.sub(r"\bPROPERTYDEFINITIONS\b.*?\bEND\s+PROPERTYDEFINITIONS\b", "", text, flags=re.S)
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            kind = re.search(r"\bTYPE\s+(\S+)\s*;", match.group(2))
            if kind:
                self.layers[match.group(1)] = kind.group(1)
        for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            self.vias[match.group(1)] = set(re.findall(r"\bLAYER\s+(\S+)\s*;", match.group(2)))
        words = tokens_of(text)
        i = 0
        while i < len(words):
            if words[i] == "MACRO":
                i = self.read_macro(words, i + 1)
                continue
            i += 1

    def read_macro(self, words, i):
        name = words[i]
        macro = {"class": "", "size": None, "pins": {}, "obs": []}
        i += 1
        while not (words[i] == "END" and words[i + 1] == name):
            word = words[i]
            if word == "CLASS":
                macro["class"] = words[i + 1]
            elif word == "SIZE":
                macro["size"] = (float(words[i + 1]), float(words[i + 3]))
            elif word == "PIN":
                i = self.read_pin(words, i + 1, macro)
                continue
            elif word == "OBS":
                i += 1
                layer = None
                while words[i] != "END":
                    if words[i] == "LAYER":
                        layer = words[i + 1]
                    elif words[i] == "RECT":
                        macro["obs"].append(layer)
                    i += 1
            i += 1
        if macro["size"] is None:
            raise CheckError(f"LEF macro {name} has no SIZE")
        self.macros[name] = macro
        return i + 2

    def read_pin(self, words, i, macro):
        name = words[i]
        pin = {"direction": "", "use": "SIGNAL", "rects": []}
        i += 1
        layer = None
        while not (words[i] == "END" and words[i + 1] == name):
            word = words[i]
            if word == "DIRECTION":
                pin["direction"] = words[i + 1]
            elif word == "USE":
                pin["use"] = words[i + 1]
            elif word == "LAYER":
                layer = words[i + 1]
            elif word == "RECT":
                j = i + 1
                if words[j] == "MASK":
                    j += 2
                x1, y1, x2, y2 = (float(v) for v in words[j:j + 4])
                pin["rects"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            i += 1
        macro["pins"][name] = pin
        return i + 2


def rotate_shape(shape, orient):
    layer, x1, y1, x2, y2 = shape
    corners = {"N": ((x1, y1), (x2, y2)), "S": ((-x2, -y2), (-x1, -y1)),
               "W": ((-y2, x1), (-y1, x2)), "E": ((y1, -x2), (y2, -x1))}
    if orient not in corners:
        raise CheckError(f"pin orientation {orient} is not handled")
    (a, b), (c, d) = corners[orient]
    return (layer, min(a, c), min(b, d), max(a, c), max(b, d))


class Def:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read DEF {path}: {error}")
        self.path = path
        self.units = None
        self.die = []
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.special_layers = set()
        self.vias = {}
        self.wire_layers = {}
        self.wire_vias = {}
        self.routed_nets = 0
        words = tokens_of(text)
        i = 0
        while i < len(words):
            word = words[i]
            if word == "UNITS" and words[i + 1] == "DISTANCE":
                self.units = float(words[i + 3])
            elif word == "DIEAREA":
                j = i + 1
                while words[j] != ";":
                    self.die.append((float(words[j + 1]), float(words[j + 2])))
                    j += 4
                i = j
            elif word == "ROW":
                self.rows.append(words[i + 1:i + 14])
            elif word == "COMPONENTS":
                i = self.read_components(words, i + 3)
            elif word == "PINS":
                i = self.read_pins(words, i + 3)
            elif word == "BLOCKAGES":
                i = self.read_blockages(words, i + 3)
            elif word == "SPECIALNETS":
                i = self.read_special(words, i + 3)
            elif word == "VIAS":
                i = self.read_vias(words, i + 3)
            elif word == "NETS":
                i = self.read_nets(words, i + 3)
            i += 1
        if self.units is None or len(self.die) < 2:
            raise CheckError(f"DEF {path} has no UNITS or DIEAREA")
        if words[-2:] != ["END", "DESIGN"]:
            raise CheckError(f"DEF {path} does not end with END DESIGN")
        if not (self.rows and self.components and self.pins and self.nets):
            raise CheckError(f"DEF {path} lacks rows, components, pins or nets")
        if len(self.die) == 2:
            (x1, y1), (x2, y2) = self.die
            self.die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
        self.die = [(x / self.units, y / self.units) for x, y in self.die]

    def read_components(self, words, i):
        found, end = statements(words, i, "COMPONENTS")
        for statement in found:
            name, master = statement[0], statement[1]
            component = {"master": master, "status": None}
            for k, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    component["status"] = word
                    component["x"] = float(statement[k + 2]) / self.units
                    component["y"] = float(statement[k + 3]) / self.units
                    component["orient"] = statement[k + 5]
            self.components[name] = component
        return end + 1

    def read_pins(self, words, i):
        found, end = statements(words, i, "PINS")
        for statement in found:
            name = statement[0]
            pin = {"net": None, "direction": None, "rects": [], "special": "SPECIAL" in statement}
            shapes = []
            k = 1
            while k < len(statement):
                word = statement[k]
                if word == "NET":
                    pin["net"] = statement[k + 1]
                elif word == "DIRECTION":
                    pin["direction"] = statement[k + 1]
                elif word == "LAYER":
                    layer = statement[k + 1]
                    k += 2
                    while statement[k] != "(":
                        k += 1
                    (a, b), k = points_after(statement, k, 2)
                    shapes.append((layer, float(a[0]), float(a[1]), float(b[0]), float(b[1])))
                    continue
                elif word in ("PLACED", "FIXED", "COVER") and shapes:
                    x, y = float(statement[k + 2]), float(statement[k + 3])
                    for shape in shapes:
                        layer, x1, y1, x2, y2 = rotate_shape(shape, statement[k + 5])
                        pin["rects"].append((layer, (x + x1) / self.units, (y + y1) / self.units,
                                             (x + x2) / self.units, (y + y2) / self.units))
                    shapes = []
                k += 1
            self.pins[name] = pin
        return end + 1

    def read_blockages(self, words, i):
        found, end = statements(words, i, "BLOCKAGES")
        for statement in found:
            kind = statement[0]
            layer = statement[1] if kind == "LAYER" else None
            k = statement.index("RECT") + 1 if "RECT" in statement else None
            if k is None:
                raise CheckError(f"blockage without RECT: {' '.join(statement)}")
            (a, b), _ = points_after(statement, k, 2)
            self.blockages.append((kind, layer) + tuple(float(v) / self.units for v in (a[0], a[1], b[0], b[1])))
        return end + 1

    def read_special(self, words, i):
        found, end = statements(words, i, "SPECIALNETS")
        for statement in found:
            for k, word in enumerate(statement):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD", "RECT", "POLYGON") and k + 1 < len(statement):
                    if statement[k + 1] in ROUTING_LAYERS:
                        self.special_layers.add(statement[k + 1])
        return end + 1

    def read_vias(self, words, i):
        found, end = statements(words, i, "VIAS")
        for statement in found:
            layers = set()
            for k, word in enumerate(statement):
                if word == "RECT" or word == "POLYGON":
                    layers.add(statement[k + 1])
                elif word == "LAYERS":
                    layers.update(statement[k + 1:k + 4])
            self.vias[statement[0]] = layers
        return end + 1

    def read_nets(self, words, i):
        found, end = statements(words, i, "NETS")
        for statement in found:
            name = statement[0]
            pins = []
            k = 1
            while k < len(statement) and statement[k] == "(":
                pins.append((statement[k + 1], statement[k + 2]))
                k += 4
            self.nets[name] = pins
            self.read_wiring(statement[k:])
        return end + 1

    def read_wiring(self, words):
        # Collect the layers of a net's routed wires and the vias on them, by the net's use
        use = "SIGNAL"
        layers = set()
        vias = set()
        wiring = False
        k = 0
        while k < len(words):
            word = words[k]
            if word == "+":
                key = words[k + 1]
                wiring = key in WIRING
                if key == "USE":
                    use = words[k + 2]
                if wiring:
                    layers.add(words[k + 2])
                    k += 3
                else:
                    k += 2
                continue
            if not wiring:
                k += 1
                continue
            if word == "NEW":
                layers.add(words[k + 1])
                k += 2
            elif word == "(":
                k = words.index(")", k) + 1
            elif word in ("RECT", "VIRTUAL"):
                k = words.index(")", k + 2) + 1
            elif word in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
                k += 2
            elif word in ORIENTATIONS or word == "TAPER":
                k += 1
            else:
                vias.add(word)
                k += 1
        if layers or vias:
            self.routed_nets += 1
            self.wire_layers.setdefault(use, set()).update(layers)
            self.wire_vias.setdefault(use, set()).update(vias)


def polygon_area(points):
    area = 0.0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        area += x1 * y2 - x2 * y1
    return abs(area) / 2.0


def placed_box(component, lef):
    macro = lef.macros.get(component["master"])
    if macro is None:
        raise CheckError(f"no LEF macro for {component['master']}")
    width, height = macro["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(macro):
    # Side of the macro that holds most of its signal pins, in the master's own frame
    width, height = macro["size"]
    counts = {"left": 0, "right": 0, "bottom": 0, "top": 0}
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, x1, y1, x2, y2 in pin["rects"]:
            distances = {"left": x1, "right": width - x2, "bottom": y1, "top": height - y2}
            counts[min(distances, key=distances.get)] += 1
    return max(counts, key=counts.get), counts


MIRROR = {
    "N": {},
    "FN": {"left": "right", "right": "left"},
    "FS": {"top": "bottom", "bottom": "top"},
    "S": {"left": "right", "right": "left", "top": "bottom", "bottom": "top"},
}


def placed_side(side, orient):
    if orient not in MIRROR:
        return f"turned {orient}"
    return MIRROR[orient].get(side, side)


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlaps(a, b, gap=0.0):
    return a[0] < b[2] + gap and b[0] < a[2] + gap and a[1] < b[3] + gap and b[1] < a[3] + gap


def std_cells(design, lef):
    cells = []
    for name, component in design.components.items():
        macro = lef.macros.get(component["master"])
        if macro is None:
            raise CheckError(f"no LEF macro for {component['master']} ({name})")
        if macro["class"] == "CORE" and component["status"] is not None:
            cells.append((name, component))
    return cells


def flow_keepout(flow_files):
    # Read the row halo around macros from the level's flow scripts
    text = "".join(open(path).read() for path in flow_files)
    match = re.search(r"-halo_width_x\s+(\S+)", text)
    if not match:
        raise CheckError("no -halo_width_x in the flow scripts")
    value = match.group(1)
    if value.startswith("$"):
        setting = re.search(rf"^\s*set\s+{re.escape(value[1:])}\s+([0-9.]+)", text, re.M)
        if not setting:
            raise CheckError(f"the flow sets no value for {value}")
        value = setting.group(1)
    return float(value)


def check_slvt(report, design, lef, level):
    logic = [c for _, c in std_cells(design, lef) if not PHYSICAL_ONLY.match(c["master"])]
    if not logic:
        report.fail(f"{level} SLVT share", "no standard cells found")
        return
    slvt = sum(1 for c in logic if SLVT_CELL.search(c["master"]))
    share = 100.0 * slvt / len(logic)
    report.measure(f"{level} SLVT share", f"{share:.1f}% ({slvt} of {len(logic)})", f"<= {SLVT_MAX:.0f}%",
                   share <= SLVT_MAX)


def check_layers(report, design, lef, level, top_layer, flow_files, partition_lef=None):
    allowed = ROUTING_LAYERS[:ROUTING_LAYERS.index(top_layer) + 1]
    above = sorted(layer for layer in design.special_layers if layer not in allowed)
    report.measure(f"{level} supply grid layers", ",".join(sorted(design.special_layers)) or "none",
                   f"M1 to {top_layer}", bool(design.special_layers) and not above)
    pin_layers = {rect[0] for pin in design.pins.values() for rect in pin["rects"]}
    above = sorted(layer for layer in pin_layers if layer not in allowed)
    report.measure(f"{level} pin layers", ",".join(sorted(pin_layers)) or "none", f"M1 to {top_layer}",
                   bool(pin_layers) and not above)
    settings = []
    for path in flow_files:
        for line in open(path):
            match = re.search(r"set_routing_layers\b.*-signal\s+(\S+)-(\S+)", line)
            if match:
                settings.append(match.group(2))
            match = re.search(r"MAX_ROUTING_LAYER\s*\??=\s*(\S+)", line)
            if match:
                settings.append(match.group(1))
    if not settings:
        report.fail(f"{level} flow routing layers", "no set_routing_layers or MAX_ROUTING_LAYER in the flow")
    else:
        worst = max(settings, key=lambda layer: ROUTING_LAYERS.index(layer) if layer in ROUTING_LAYERS else 99)
        report.measure(f"{level} flow routing layers", f"up to {worst}", f"up to {top_layer}", worst in allowed)
    if partition_lef is not None:
        # Implant and well shapes in the abstract are not routing, so only metal counts
        layers = set(partition_lef["obs"])
        for pin in partition_lef["pins"].values():
            layers.update(rect[0] for rect in pin["rects"])
        layers = {layer for layer in layers if lef.layers.get(layer) == "ROUTING"}
        above = sorted(layer for layer in layers if layer not in ROUTING_LAYERS[:6])
        report.measure("partition abstract layers", ",".join(sorted(layers)), "M1 to M6", bool(layers) and not above)


def check_wires(report, design, lef, level, top_layer):
    allowed = ROUTING_LAYERS[:ROUTING_LAYERS.index(top_layer) + 1]
    if not design.routed_nets:
        report.fail(f"{level} routed wire layers", "the DEF has no routed signal or clock wires")
        return
    for use in sorted(design.wire_layers.keys() | design.wire_vias.keys()):
        layers = set(design.wire_layers.get(use, ()))
        for via in design.wire_vias.get(use, ()):
            shapes = design.vias.get(via, lef.vias.get(via))
            if shapes is None:
                raise CheckError(f"via {via} of a {use.lower()} net is defined in neither the DEF nor the LEF")
            layers.update(layer for layer in shapes if lef.layers.get(layer) == "ROUTING")
        above = sorted(layer for layer in layers if layer not in allowed)
        order = sorted(layers, key=lambda layer: ROUTING_LAYERS.index(layer) if layer in ROUTING_LAYERS else 99)
        report.measure(f"{level} {use.lower()} wire layers", ",".join(order) or "none", f"M1 to {top_layer}",
                       bool(layers) and not above)


def build_connectivity(design):
    pin_net = {}
    for net, pins in design.nets.items():
        for component, pin in pins:
            pin_net[(component, pin)] = net
    return pin_net


def scan_loads(design, lef, pin_net, net, through_partitions, depth=0):
    # Find the scan inputs that a net reaches, directly or through buffers and inverters
    found = []
    for component, pin in design.nets.get(net, []):
        if component == "PIN":
            if pin.startswith("scan_out"):
                found.append(("port", pin, None))
            continue
        master = lef.macros[design.components[component]["master"]]
        if master["pins"].get(pin, {}).get("direction", "") != "INPUT":
            continue
        if "SI" in master["pins"] and "SE" in master["pins"]:
            if pin == "SI":
                found.append(("flop", component, master))
        elif design.components[component]["master"] == PARTITION:
            if through_partitions and pin.startswith("scan_in"):
                found.append(("partition", component, pin))
        elif depth < 64:
            inputs = [p for p, v in master["pins"].items() if v["direction"] == "INPUT" and v["use"] == "SIGNAL"]
            outputs = [p for p, v in master["pins"].items() if v["direction"] == "OUTPUT"]
            clocked = any(v["use"] == "CLOCK" or p in ("CLK", "CLKN") for p, v in master["pins"].items())
            if len(inputs) == 1 and len(outputs) == 1 and master["class"] == "CORE" and not clocked:
                after = pin_net.get((component, outputs[0]))
                if after is not None:
                    found += scan_loads(design, lef, pin_net, after, through_partitions, depth + 1)
    return found


def clock_source(design, lef, pin_net, drivers, net, cache):
    # Walk a clock net back through buffers and clock gates to its port
    start = net
    for _ in range(32):
        if net in cache:
            break
        driver = drivers.get(net)
        if driver is None:
            cache[net] = None
            break
        component, pin = driver
        if component == "PIN":
            cache[net] = pin
            break
        master = lef.macros[design.components[component]["master"]]
        inputs = [p for p, v in master["pins"].items() if v["direction"] == "INPUT" and v["use"] != "POWER"]
        clock_pin = "CLK" if "CLK" in inputs else (inputs[0] if len(inputs) == 1 else None)
        net = pin_net.get((component, clock_pin)) if clock_pin else None
        if net is None:
            cache[start] = None
            break
    cache[start] = cache.get(net)
    return cache[start]


def trace_chain(design, lef, pin_net, start_net, through_partitions):
    # Follow a chain from a net to a scan_out port; returns (flops, end port, partitions passed)
    flops = []
    passed = []
    net = start_net
    seen = set()
    while True:
        if net in seen:
            raise CheckError(f"chain loops at net {net}")
        seen.add(net)
        ends = scan_loads(design, lef, pin_net, net, through_partitions)
        if len(ends) != 1:
            raise CheckError(f"chain forks or stops at net {net} ({len(ends)} scan loads)")
        kind, name, extra = ends[0]
        if kind == "port":
            return flops, name, passed
        if kind == "partition":
            chain = re.search(r"\[(\d+)\]", extra).group(1)
            passed.append((name, int(chain)))
            net = pin_net.get((name, f"scan_out[{chain}]"))
        else:
            flops.append(name)
            outputs = [p for p, v in extra["pins"].items() if v["direction"] == "OUTPUT"]
            net = pin_net.get((name, outputs[0])) if len(outputs) == 1 else None
        if net is None:
            raise CheckError(f"chain ends at an unconnected output of {name}")


def port_bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def check_chains(report, design, lef, level, chain_count, partitions=None):
    pin_net = build_connectivity(design)
    starts = sorted((port_bit(name), pin["net"]) for name, pin in design.pins.items()
                    if name.startswith("scan_in") and port_bit(name) is not None)
    if len(starts) != chain_count:
        report.fail(f"{level} scan chains", f"{len(starts)} scan_in ports, expected {chain_count}")
        return
    drivers = {}
    for net, pins in design.nets.items():
        for component, pin in pins:
            if component == "PIN":
                if design.pins.get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = (component, pin)
                continue
            master = lef.macros[design.components[component]["master"]]
            if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (component, pin)
    cache = {}
    lengths = []
    own_chains = []
    through = {}
    for bit, net in starts:
        try:
            flops, end, passed = trace_chain(design, lef, pin_net, net, partitions is not None)
        except CheckError as error:
            report.fail(f"{level} scan chain {bit}", str(error))
            continue
        own = port_bit(end) == bit
        if partitions is not None and bit < CHAINS_PER_PARTITION * len(partitions):
            index = bit // CHAINS_PER_PARTITION
            expected = [(partitions[index], bit % CHAINS_PER_PARTITION)]
            good = own and passed == expected and not flops
            through.setdefault(index, []).append(bit if good else f"{bit} off")
        else:
            lengths.append(len(flops))
            clocks = {clock_source(design, lef, pin_net, drivers, pin_net.get((flop, "CLK")), cache) for flop in flops}
            own_chains.append((bit, len(flops), clocks, own, end))
    # A partition's chains hold at most 600 flops. The top's chains keep to a region and a
    # clock domain, so they are held to within a tenth of their domain's mean length instead.
    domain_lengths = {}
    for bit, count, clocks, own, end in own_chains:
        if len(clocks) == 1:
            domain_lengths.setdefault(next(iter(clocks)), []).append(count)
    for bit, count, clocks, own, end in own_chains:
        if partitions is None:
            most, rule = CHAIN_MAX, f"1 to {CHAIN_MAX} flops"
        else:
            counts = domain_lengths.get(next(iter(clocks)), [count]) if len(clocks) == 1 else [count]
            most = int(1.1 * sum(counts) / len(counts))
            rule = f"1 to {most} flops (mean of its domain + 10%)"
        report.measure(f"{level} scan chain {bit}", f"{count} flops on {','.join(sorted(map(str, clocks)))} to {end}",
                       f"{rule}, one clock, own scan_out",
                       own and 0 < count <= most and len(clocks) == 1 and None not in clocks)
    for index, bits in sorted(through.items()):
        good = [b for b in bits if isinstance(b, int)]
        report.measure(f"{level} partition {index} chains", f"{len(good)} of {CHAINS_PER_PARTITION} through",
                       f"scan_in[8p+c] to chain c to scan_out[8p+c]", len(good) == CHAINS_PER_PARTITION)
    scan_flops = sum(1 for _, c in std_cells(design, lef)
                     if "SI" in lef.macros[c["master"]]["pins"] and "SE" in lef.macros[c["master"]]["pins"])
    report.measure(f"{level} scan flops on chains", f"{sum(lengths)} of {scan_flops}", "all",
                   scan_flops > 0 and sum(lengths) == scan_flops)


# Shapes lie on a 1 nm grid, so a shape that touches an edge is under half a step from it
EDGE_TOLERANCE = 0.0005


def edge_of(rect, die):
    # Name the die edge that a pin shape touches, as (orientation, coordinate)
    _, x1, y1, x2, y2 = rect
    for (ax, ay), (bx, by) in zip(die, die[1:] + die[:1]):
        if abs(ay - by) < 1e-6 and min(ax, bx) - 1e-3 <= x1 and x2 <= max(ax, bx) + 1e-3:
            if abs(y1 - ay) < EDGE_TOLERANCE or abs(y2 - ay) < EDGE_TOLERANCE:
                return ("horizontal", ay, (x1 + x2) / 2)
        if abs(ax - bx) < 1e-6 and min(ay, by) - 1e-3 <= y1 and y2 <= max(ay, by) + 1e-3:
            if abs(x1 - ax) < EDGE_TOLERANCE or abs(x2 - ax) < EDGE_TOLERANCE:
                return ("vertical", ax, (y1 + y2) / 2)
    return None


def die_edges(die):
    return list(zip(die, die[1:] + die[:1]))


def inside_die(x, y, die):
    # Count a point on an edge as inside, and cast a ray in +x for the rest. DEF outlines are
    # rectilinear, so an edge's bounding box is the edge itself.
    crossings = 0
    for (ax, ay), (bx, by) in die_edges(die):
        if min(ax, bx) - EDGE_TOLERANCE <= x <= max(ax, bx) + EDGE_TOLERANCE \
                and min(ay, by) - EDGE_TOLERANCE <= y <= max(ay, by) + EDGE_TOLERANCE:
            return True
        if (ay > y) != (by > y) and x < ax + (y - ay) * (bx - ax) / (by - ay):
            crossings += 1
    return crossings % 2 == 1


def boundary_distance(rect, die):
    # Distance from a pin shape to the nearest edge of the die polygon
    _, x1, y1, x2, y2 = rect
    best = math.inf
    for (ax, ay), (bx, by) in die_edges(die):
        dx = max(0.0, min(ax, bx) - x2, x1 - max(ax, bx))
        dy = max(0.0, min(ay, by) - y2, y1 - max(ay, by))
        best = min(best, math.hypot(dx, dy))
    return best


def check_pin_boundary(report, design, level):
    # Supply pins are the grid's straps, joined from above rather than at the edge, so only
    # signal pins are held to the boundary. The die polygon's own edges count, notch edges too.
    total = 0
    off = []
    for name, pin in design.pins.items():
        if pin["special"] or pin["net"] in ("VDD", "VSS"):
            continue
        total += 1
        if not pin["rects"]:
            off.append((math.inf, name, "has no placed shape"))
            continue
        # Corners settle it for a rectangle or an L, whose rows and columns are each one run
        outside = [r for r in pin["rects"]
                   if not all(inside_die(x, y, design.die) for x in (r[1], r[3]) for y in (r[2], r[4]))]
        if outside:
            off.append((math.inf, name, f"{outside[0][0]} shape outside the die"))
            continue
        distance = min(boundary_distance(rect, design.die) for rect in pin["rects"])
        if distance >= EDGE_TOLERANCE:
            off.append((distance, name, f"{distance:.3f} um from the die boundary"))
    corners = f"{len(design.die)}-corner die"
    report.measure(f"{level} pins on the die boundary",
                   f"{total - len(off)} of {total} touch it" + (f", {len(off)} off" if off else ""),
                   f"every signal pin, {corners}", total > 0 and not off)
    # List the farthest first, with pins outside the die or without a shape ahead of all
    for _, name, reason in sorted(off, key=lambda item: (-item[0], item[1]))[:10]:
        print(f"      {name:<44} {reason}", flush=True)
    if len(off) > 10:
        print(f"      and {len(off) - 10} more", flush=True)


def check_top(args, report, lef):
    design = Def(args.def_file)
    level = "binner"
    die = design.die
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    box_w, box_h = max(xs) - min(xs), max(ys) - min(ys)

    # Outline
    partitions = {}
    for name, component in design.components.items():
        if component["master"] == PARTITION:
            match = re.search(r"(\d+)\D*$", name)
            if not match:
                raise CheckError(f"partition {name} has no number")
            partitions[int(match.group(1))] = name
    report.measure("binner partitions", str(len(partitions)), "8", sorted(partitions) == list(range(8)))
    if sorted(partitions) != list(range(8)):
        raise CheckError("cannot place the floorplan without partitions 0 to 7")
    part_w, part_h = lef.macros[PARTITION]["size"]
    arm_w = 2 * part_w + SPINE + 2 * MARGIN
    plan_w = arm_w + NOTCH_WIDTH
    plan_h = BOTTOM_CHANNEL + 4 * part_h + 3 * ROW_CHANNEL + MARGIN
    planned_die = [(0, 0), (plan_w, 0), (plan_w, FOOT), (arm_w, FOOT), (arm_w, plan_h), (0, plan_h)]
    same = len(die) == 6 and all(any(math.dist(p, q) < PLACE_TOLERANCE for q in die) for p in planned_die)
    report.measure("binner outline", f"{len(die)} corners, {box_w:.1f} x {box_h:.1f} um",
                   f"L of {plan_w:.1f} x {plan_h:.1f} um, notch from x {arm_w:.1f} y {FOOT:.1f}", same)
    l_area = polygon_area(die)
    notch_share = 100.0 * (1 - l_area / (box_w * box_h))
    report.measure("binner notch share of bounding box", f"{notch_share:.1f}%", "20% to 30%", 20 <= notch_share <= 30)
    notch = (arm_w, FOOT, plan_w, plan_h)

    # Partitions
    spine_x = MARGIN + part_w
    right_x = spine_x + SPINE
    boxes = {}
    for index, name in sorted(partitions.items()):
        component = design.components[name]
        column = index % 2
        want = (MARGIN if column == 0 else right_x, BOTTOM_CHANNEL + (index // 2) * (part_h + ROW_CHANNEL))
        orient = "N" if column == 0 else "FN"
        at = (component["x"], component["y"])
        ok = (math.dist(at, want) < PLACE_TOLERANCE and component["orient"] == orient
              and component["status"] == "FIXED")
        report.measure(f"binner partition {index} place",
                       f"({at[0]:.1f}, {at[1]:.1f}) {component['orient']} {component['status']}",
                       f"({want[0]:.1f}, {want[1]:.1f}) {orient} FIXED", ok)
        boxes[index] = placed_box(component, lef)

    # Channels
    for column in (0, 1):
        stack = [boxes[i] for i in range(column, 8, 2)]
        for lower, upper in zip(stack, stack[1:]):
            gap = upper[1] - lower[3]
            report.measure(f"binner row channel column {column} y {lower[3]:.0f}", f"{gap:.2f} um",
                           f"0 < width <= {PLAIN_CHANNEL_MAX:.0f} um", 0 < gap <= PLAIN_CHANNEL_MAX)
    bottom = min(b[1] for b in boxes.values())
    report.measure("binner bottom channel", f"{bottom:.2f} um", f"0 < width <= {PLAIN_CHANNEL_MAX:.0f} um",
                   0 < bottom <= PLAIN_CHANNEL_MAX)
    spine = min(boxes[i][0] for i in (1, 3, 5, 7)) - max(boxes[i][2] for i in (0, 2, 4, 6))
    report.measure("binner spine", f"{spine:.2f} um", f"{SPINE:.0f} um", abs(spine - SPINE) < PLACE_TOLERANCE)
    margins = {"left": min(b[0] for b in boxes.values()), "top": plan_h - max(b[3] for b in boxes.values()),
               "notch side": arm_w - max(b[2] for b in boxes.values())}
    for side, width in margins.items():
        report.measure(f"binner {side} margin", f"{width:.2f} um", f"0 < width <= {PLAIN_CHANNEL_MAX:.0f} um",
                       0 < width <= PLAIN_CHANNEL_MAX)

    # Keep-outs and the notch
    keepout = args.keepout if args.keepout is not None else flow_keepout(sorted(glob.glob(f"{args.flow}/*.tcl")))
    cells = std_cells(design, lef)
    near = 0
    in_notch = 0
    for name, component in cells:
        box = placed_box(component, lef)
        if any(overlaps(box, b, keepout - 1e-3) for b in boxes.values()):
            near += 1
        if overlaps(box, notch):
            in_notch += 1
    if args.final:
        report.measure("binner cells inside partition keep-out", str(near), "reported only", True)
    else:
        report.measure("binner cells inside partition keep-out", str(near), f"0 within {keepout} um", near == 0)
    report.measure("binner cells in the notch", str(in_notch), "0", in_notch == 0)
    rows_in_notch = 0
    for row in design.rows:
        x, y = float(row[2]) / design.units, float(row[3]) / design.units
        if notch[0] <= x < notch[2] and notch[1] <= y < notch[3]:
            rows_in_notch += 1
    report.measure("binner rows in the notch", str(rows_in_notch), "0", rows_in_notch == 0)
    routing = [name for name, kind in lef.layers.items() if kind == "ROUTING"]
    blocked = {b[1] for b in design.blockages if b[0] == "LAYER" and b[2] - notch[0] < 0.2 and b[3] - notch[1] < 0.2
               and b[4] >= notch[2] - 1e-3 and b[5] >= notch[3] - 1e-3}
    missing = [layer for layer in routing if layer not in blocked]
    report.measure("binner notch routing blockage", f"{len(routing) - len(missing)} of {len(routing)} layers",
                   "every routing layer", bool(routing) and not missing)

    # Utilization
    macro_area = sum(box_area(b) for b in boxes.values())
    cells = [(name, c) for name, c in cells if not FILL.match(c["master"])]
    cell_area = sum(box_area(placed_box(c, lef)) for _, c in cells)
    free = l_area - macro_area
    utilization = 100.0 * (macro_area + cell_area) / l_area
    limit = 100.0 * (macro_area + FREE_AREA_DENSITY_MAX / 100.0 * free) / l_area
    report.measure("binner utilization of the L", f"{utilization:.1f}%", "reported only" if args.final else f"<= {limit:.1f}%",
                   args.final or utilization <= limit)
    regions = {
        "top region": (arm_w, 0, plan_w, FOOT),
        "spine": (spine_x, BOTTOM_CHANNEL, right_x, plan_h),
        "bottom channel": (0, 0, arm_w, BOTTOM_CHANNEL),
    }
    for region, area_box in regions.items():
        area = box_area(area_box)
        used = 0.0
        for _, component in cells:
            box = placed_box(component, lef)
            cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            if area_box[0] <= cx < area_box[2] and area_box[1] <= cy < area_box[3]:
                used += box_area(box)
        density = 100.0 * used / area
        report.measure(f"binner density of the {region}", f"{density:.1f}%",
                       "reported only" if args.final else f"<= {FREE_AREA_DENSITY_MAX:.0f}%",
                       args.final or density <= FREE_AREA_DENSITY_MAX)

    # Pin edges
    def render_rule(index):
        if index % 2 == 0:
            low = boxes[index][1] - ROW_CHANNEL
            return (f"left edge, y {low:.0f} to {boxes[index][3]:.0f}",
                    lambda e: e[0] == "vertical" and abs(e[1]) < 1e-3 and low <= e[2] <= boxes[index][3])
        return (f"bottom edge, x {right_x:.0f} to {right_x + part_w:.0f}",
                lambda e: e[0] == "horizontal" and abs(e[1]) < 1e-3 and right_x <= e[2] <= right_x + part_w)

    rules = [
        (r"rt_", f"outer corner, within {RETURN_CORNER:.0f} um of (0, 0)",
         lambda e: abs(e[1]) < 1e-3 and e[2] <= RETURN_CORNER),
        (r"(gs|sp)_", "notch edges of the top region",
         lambda e: (e[0] == "horizontal" and abs(e[1] - FOOT) < 1e-3 and e[2] >= arm_w)
         or (e[0] == "vertical" and abs(e[1] - arm_w) < 1e-3 and e[2] >= FOOT)),
        (r"axi_", "end of the foot",
         lambda e: e[0] == "vertical" and abs(e[1] - plan_w) < 1e-3 and e[2] <= FOOT),
        (r"(clk|rst)_", "bottom edge at the spine base",
         lambda e: e[0] == "horizontal" and abs(e[1]) < 1e-3 and spine_x <= e[2] <= right_x),
        (r"scan_", "top edge of the arm",
         lambda e: e[0] == "horizontal" and abs(e[1] - plan_h) < 1e-3 and e[2] <= arm_w),
    ]
    for index in range(8):
        text, rule = render_rule(index)
        rules.append((rf"rc{index}_", text, rule))
    groups = {pattern: [0, 0, text] for pattern, text, _ in rules}
    stray = []
    for name, pin in design.pins.items():
        if pin["special"] or pin["net"] in ("VDD", "VSS"):
            continue
        matched = [(pattern, rule) for pattern, _, rule in rules if re.match(pattern, name)]
        if len(matched) != 1:
            stray.append(name)
            continue
        pattern, rule = matched[0]
        groups[pattern][1] += 1
        edges = [edge_of(rect, die) for rect in pin["rects"]]
        if edges and all(e is not None and rule(e) for e in edges):
            groups[pattern][0] += 1
        elif len(groups[pattern]) < 4:
            groups[pattern].append(name)
    check_pin_boundary(report, design, level)
    report.measure("binner ports in no pin group", str(len(stray)) + (f" ({', '.join(stray[:5])})" if stray else ""),
                   "0", not stray)
    for pattern, (good, total, text, *bad) in groups.items():
        label = pattern.replace("(", "").replace(")", "").replace("|", " ").rstrip("_")
        report.measure(f"binner pins {label}", f"{good} of {total} placed" + (f", {bad[0]} off" if bad else ""),
                       text, total > 0 and good == total)

    # Layers, cells and chains
    check_layers(report, design, lef, level, "M7", sorted(glob.glob(f"{args.flow}/*.tcl")),
                 partition_lef=lef.macros[PARTITION])
    if args.final:
        check_wires(report, design, lef, level, "M7")
    check_slvt(report, design, lef, level)
    check_chains(report, design, lef, level, 8 * CHAINS_PER_PARTITION + TOP_CHAINS,
                 partitions=[partitions[i] for i in range(8)])
    if args.final:
        print("note  the render path and route guides are placement checks; flat timing covers the routed paths",
              flush=True)
        return
    check_render_path(report, args.render_report)
    if args.guide:
        check_guides(report, args.guide, notch, design.units)


def check_guides(report, path, notch, units):
    # Count route guides that lie in the notch
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        report.fail("binner route guides in the notch", f"cannot read {path}: {error}")
        return
    inside = 0
    boxes = 0
    for line in lines:
        words = line.split()
        if len(words) != 5:
            continue
        x1, y1, x2, y2 = (float(v) / units for v in words[:4])
        boxes += 1
        # A guide is a run of gcells, so one that only straddles the notch edge is not counted
        if x1 >= notch[0] and y1 >= notch[1] and x1 < notch[2] and y1 < notch[3]:
            inside += 1
    report.measure("binner route guides in the notch", f"{inside} of {boxes}", "0", boxes > 0 and inside == 0)


def check_render_path(report, path):
    try:
        text = open(path).read()
    except OSError as error:
        report.fail("binner render path of partition 7", f"cannot read {path}: {error}")
        return
    slack = re.search(r"(-?\d+\.?\d*)\s+slack \((MET|VIOLATED)\)", text)
    arrival = re.search(r"(-?\d+\.?\d*)\s+data arrival time", text)
    required = re.search(r"(-?\d+\.?\d*)\s+data required time", text)
    start = re.search(r"\s(-?\d+\.?\d*)\s+(-?\d+\.?\d*)\s+[\^v] \S+/rc_\S+ \(bin_engine\)", text)
    if not (slack and arrival and required and start):
        report.fail("binner render path of partition 7", f"no complete path in {path}")
        return
    wire = float(arrival.group(1)) - float(start.group(2))
    report.measure("binner render path of partition 7",
                   f"arrival {arrival.group(1)} ps ({wire:.1f} in the top), slack {slack.group(1)} ps",
                   f"arrival <= {required.group(1)} ps", float(slack.group(1)) >= 0)


def check_partition(args, report, lef):
    design = Def(args.def_file)
    level = "bin_engine"
    xs = [x for x, _ in design.die]
    ys = [y for _, y in design.die]
    core = None
    for row in design.rows:
        x, y = float(row[2]) / design.units, float(row[3]) / design.units
        count = int(row[6])
        step = float(row[10]) / design.units
        box = (x, y, x + count * step, y + ROW_HEIGHT)
        core = box if core is None else (min(core[0], box[0]), min(core[1], box[1]),
                                         max(core[2], box[2]), max(core[3], box[3]))
    if core is None:
        raise CheckError(f"DEF {design.path} has no rows")
    macros = {}
    for name, component in design.components.items():
        macro = lef.macros.get(component["master"])
        if macro is None:
            raise CheckError(f"no LEF macro for {component['master']}")
        if macro["class"] == "BLOCK":
            macros[name] = component
            core = (min(core[0], component["x"]), min(core[1], component["y"]),
                    max(core[2], placed_box(component, lef)[2]), max(core[3], placed_box(component, lef)[3]))
    cells = std_cells(design, lef)
    area = sum(box_area(placed_box(c, lef)) for _, c in cells if not FILL.match(c["master"]))
    area += sum(box_area(placed_box(c, lef)) for c in macros.values())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    if args.final:
        # The target holds at placement; the tree, repair and hold buffers add to it later
        report.measure("bin_engine utilization", f"{utilization:.1f}%", "reported only", True)
    else:
        report.measure("bin_engine utilization", f"{utilization:.1f}%",
                       f"{PARTITION_UTILIZATION:.0f}% +- {UTILIZATION_TOLERANCE:.0f}",
                       abs(utilization - PARTITION_UTILIZATION) <= UTILIZATION_TOLERANCE)

    # Macros
    banks = sorted((c for c in macros.values() if c["master"] == BANK), key=lambda c: c["x"])
    tables = [c for c in macros.values() if c["master"] == TABLE]
    report.measure("bin_engine macros", f"{len(banks)} banks, {len(tables)} tables", "8 banks, 1 table",
                   len(banks) == 8 and len(tables) == 1)
    for k in range(0, len(banks) - 1, 2):
        left, right = banks[k], banks[k + 1]
        left_side = placed_side(pin_side(lef.macros[BANK])[0], left["orient"])
        right_side = placed_side(pin_side(lef.macros[BANK])[0], right["orient"])
        gap = placed_box(right, lef)[0] - placed_box(left, lef)[2]
        report.measure(f"bin_engine bank pair {k // 2}",
                       f"pins {left_side}/{right_side} ({left['orient']}/{right['orient']}), channel {gap:.2f} um",
                       f"pins facing, 0 < channel <= {PLAIN_CHANNEL_MAX:.0f} um",
                       left_side == "right" and right_side == "left" and 0 < gap <= PLAIN_CHANNEL_MAX)
    for table in tables:
        side = placed_side(pin_side(lef.macros[TABLE])[0], table["orient"])
        box = placed_box(table, lef)
        reach = {"left": (box[0] - TABLE_CLEARANCE, box[1], box[0], box[3]),
                 "right": (box[2], box[1], box[2] + TABLE_CLEARANCE, box[3]),
                 "bottom": (box[0], box[1] - TABLE_CLEARANCE, box[2], box[1]),
                 "top": (box[0], box[3], box[2], box[3] + TABLE_CLEARANCE)}[side]
        inside = reach[0] >= core[0] - 1e-3 and reach[2] <= core[2] + 1e-3 and reach[1] >= core[1] - 1e-3 \
            and reach[3] <= core[3] + 1e-3
        blocked = [n for n, c in macros.items() if c is not table and overlaps(placed_box(c, lef), reach, -1e-3)]
        report.measure("bin_engine table pin edge clearance", f"pins {side}, {len(blocked)} macros in front",
                       f"{TABLE_CLEARANCE:.0f} um of core free of macros", inside and not blocked)
    flow_files = sorted(glob.glob(f"{args.flow}/*.tcl") + glob.glob(f"{args.flow}/*.mk"))
    if args.final:
        print("note  the macro keep-out is a placement setting and is not held on the final layout", flush=True)
    else:
        keepout = args.keepout if args.keepout is not None else flow_keepout(flow_files)
        near = 0
        for _, component in cells:
            box = placed_box(component, lef)
            if any(overlaps(box, placed_box(m, lef), keepout - 1e-3) for m in macros.values()):
                near += 1
        report.measure("bin_engine cells inside macro keep-out", str(near), f"0 within {keepout} um", near == 0)
    turned = [n for n, c in macros.items() if c["orient"] not in ("N", "FN", "S", "FS")]
    report.measure("bin_engine macros turned", str(len(turned)), "0", not turned)

    # Pin edges in the master's frame, N
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    rules = [(r"rc_", "render", "bottom edge, left half", lambda s, x, y: s == "bottom" and x < width / 2),
             (r"scan_", "scan", "top edge", lambda s, x, y: s == "top"),
             (r"clk_core$", "clock", "spine edge at mid-height",
              lambda s, x, y: s == "right" and abs(y - height / 2) < 5.0),
             (r"(rst_n|part_id|bc_|sp_|rt_|tr_|cfg_|st_)", "spine interface", "spine edge",
              lambda s, x, y: s == "right")]
    labels = {pattern: label for pattern, label, _, _ in rules}
    rules = [(pattern, text, rule) for pattern, _, text, rule in rules]
    counts = {pattern: [0, 0, text] for pattern, text, _ in rules}
    stray = []
    for name, pin in design.pins.items():
        if pin["special"] or pin["net"] in ("VDD", "VSS"):
            continue
        rule = next(((p, r) for p, _, r in rules if re.match(p, name)), None)
        if rule is None:
            stray.append(name)
            continue
        counts[rule[0]][1] += 1
        ok = bool(pin["rects"])
        for _, x1, y1, x2, y2 in pin["rects"]:
            distances = {"left": x1 - min(xs), "right": max(xs) - x2, "bottom": y1 - min(ys), "top": max(ys) - y2}
            side = min(distances, key=distances.get)
            ok = ok and distances[side] < 0.01 and rule[1](side, (x1 + x2) / 2, (y1 + y2) / 2)
        counts[rule[0]][0] += ok
    report.measure("bin_engine ports in no pin group", str(len(stray)), "0", not stray)
    check_pin_boundary(report, design, level)
    for pattern, (good, total, text) in counts.items():
        report.measure(f"bin_engine pins {labels[pattern]}", f"{good} of {total} placed", text,
                       total > 0 and good == total)

    check_layers(report, design, lef, level, "M6", flow_files)
    if args.final:
        check_wires(report, design, lef, level, "M6")
    check_slvt(report, design, lef, level)
    check_chains(report, design, lef, level, CHAINS_PER_PARTITION)


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to the floorplan and scan targets.")
    parser.add_argument("level", choices=["binner", "bin_engine"])
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--flow", required=True, help="folder of the level's flow scripts")
    parser.add_argument("--keepout", type=float, help="cell keep-out around macros in um; default the flow's row halo")
    parser.add_argument("--render-report", help="placement timing report of partition 7's render path")
    parser.add_argument("--guide", help="global route guides of the top, when it has been routed")
    parser.add_argument("--final", action="store_true",
                        help="hold a routed DEF: report utilization only and check the routed wires' layers")
    args = parser.parse_args()

    report = Report()
    try:
        lef = Lef()
        for path in args.lef:
            print(f"reading {path}", flush=True)
            lef.read(path)
        if args.level == "binner":
            if PARTITION not in lef.macros:
                raise CheckError("no bin_engine abstract among the LEF files")
            if not args.render_report and not args.final:
                raise CheckError("the top needs --render-report")
            check_top(args, report, lef)
        else:
            check_partition(args, report, lef)
    except CheckError as error:
        report.fail(f"{args.level} check", str(error))
    except (ValueError, IndexError, KeyError) as error:
        report.fail(f"{args.level} check", f"cannot parse input: {type(error).__name__} {error}")
    print(f"{args.level}: {report.misses} misses", flush=True)
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
