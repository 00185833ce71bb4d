#!/usr/bin/env python3
# Cell census of the routed top

import argparse
import collections
import csv
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")
UNESCAPE = re.compile(r"\\(.)")
BUS_BIT = re.compile(r"\[\d+\]")

REPEATER = re.compile(r"^(load_slew|rebuffer|max_length|split|wire)\d+$")
HOLD = re.compile(r"^hold\d+$")

# Hold buffer classes that are also counted by the unit of their endpoints
UNIT_KINDS = ("functional: other", "port input to a top register")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
FIXED_REPEATER = re.compile(r"^repeater_(rc\d+|scan)_")
CLOCK_BUFFER = re.compile(r"^clkbuf_")
REMAP = re.compile(r"^remap\d+$")
FUNCTIONAL_ECO = re.compile(r"^eco_spilled_")
TAP = re.compile(r"^TAP_")
ROW_END = re.compile(r"^PHY_EDGE_")

RETURN = "return stream"
BROADCAST = "broadcast"
RENDER = "render ports"
SPILL = "spill"
SCAN = "scan"
AXI = "AXI"
CONFIG = "configuration and status"
FRONT_END = "other: Gaussian input and quantizer"
RESETS = "other: resets"
CLOCKS = "other: clocks"
GROUP_ORDER = [RETURN, BROADCAST, RENDER, SPILL, SCAN, AXI, CONFIG, FRONT_END, RESETS, CLOCKS]

PORT_GROUPS = [
    (r"rt_", RETURN), (r"rc\d+_", RENDER), (r"sp_", SPILL), (r"scan_", SCAN), (r"axi_", AXI),
    (r"gs_", FRONT_END), (r"rst_", RESETS), (r"clk_", CLOCKS),
]
PARTITION_PIN_GROUPS = [
    (r"rt_", RETURN), (r"bc_", BROADCAST), (r"rc_", RENDER), (r"sp_", SPILL), (r"scan_", SCAN),
    (r"(cfg_|st_|tr_|part_id)", CONFIG), (r"rst_", RESETS), (r"clk_", CLOCKS),
]
UNIT_GROUPS = [
    (r"u_return_ingress\.", RETURN), (r"u_broadcast(_spine)?\.", BROADCAST),
    (r"u_spill_merge\.", SPILL), (r"u_axi_regs\.", AXI), (r"u_quantizer\.u_copy\.", CONFIG),
    (r"u_(counters|core_access)\.", CONFIG), (r"u_(input_skid|quantizer)\.", FRONT_END),
    (r"u_(core|axi)_reset\.", RESETS),
]

SLICE_REGISTER = re.compile(r"^u_axi_regs\.g_slice\[\d+\]\.u_(start|scale)\.")
SETTINGS_COPY = re.compile(r"^u_quantizer\.u_copy\.(start|scale)\[")
CONE_LIMIT = 3000

# Row order of the table
SECTIONS = ["partitions", "synthesized", "functional change", "added by the layout", "clock tree", "hold buffers",
            "repeaters", "fixed repeaters", "port buffers", "physical only"]
ROW_ORDER = [
    "logic", "scan flops", "flops without scan", "clock gates", "STATUS.SPILLED",
    "logic remapped by timing repair", "tie cells",
    "leaf buffers", "root and branch buffers", "partition trunk", "delay stages",
    "scan hop between top flops", "scan port (scan_in)", "functional: AXI slices to settings copy",
    "functional: other", "port input to a top register", "partition output to a top register",
] + GROUP_ORDER


class CensusError(Exception):
    pass


def say(text):
    print(text, flush=True)


def unescape(name):
    return UNESCAPE.sub(r"\1", name)


# Library and netlist reading

def read_lef(paths):
    macros = {}
    for path in paths:
        say(f"reading LEF {path}")
        try:
            handle = open(path)
        except OSError as error:
            raise CensusError(f"cannot read LEF {path}: {error}")
        macro = None
        pin = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = {"class": "", "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None and len(words) > 1:
                    macro["class"] = words[1]
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macro["pins"][pin] = ""
                elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not macros:
        raise CensusError("no LEF macro read")
    return macros


def read_synthesized(path):
    say(f"reading synthesized netlist {path}")
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    cells = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = instance.match(line)
                if match and match.group(1) not in keywords:
                    name = match.group(2)
                    cells[name[1:] if name.startswith("\\") else name] = match.group(1)
    except OSError as error:
        raise CensusError(f"cannot read netlist {path}: {error}")
    if not cells:
        raise CensusError(f"no cell instance in {path}")
    return cells


class Layout:
    def __init__(self, path):
        self.path = path
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.declared = {}
        self.design = None
        self.ended = False
        say(f"reading DEF {path}")
        try:
            handle = open(path)
        except OSError as error:
            raise CensusError(f"cannot read DEF {path}: {error}")
        with handle:
            self.read(handle)
        for section, count in self.declared.items():
            found = len({"COMPONENTS": self.components, "PINS": self.ports, "NETS": self.nets}[section])
            if found != count:
                raise CensusError(f"{section} declares {count} statements, {found} read")
        for section in ("COMPONENTS", "PINS", "NETS"):
            if section not in self.declared:
                raise CensusError(f"DEF has no {section} section")
        if not self.ended:
            raise CensusError("DEF does not end with END DESIGN")

    def read(self, handle):
        section = None
        statement = None
        connections_open = False
        number = 0
        for line in handle:
            number += 1
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise CensusError(f"line {number}: cannot parse '{line.strip()}'")
                    section = words[0]
                    self.declared[section] = int(words[1])
                elif words[0] == "DESIGN" and len(words) > 1:
                    self.design = words[1]
                elif words[:2] == ["END", "DESIGN"]:
                    self.ended = True
                continue
            if statement is None:
                if words[0] == "END":
                    if words[1:] != [section]:
                        raise CensusError(f"line {number}: {section} ends with '{line.strip()}'")
                    section = None
                    continue
                if words[0] != "-" or len(words) < 2:
                    raise CensusError(f"line {number}: cannot parse '{line.strip()}' in {section}")
                statement = [words[1]]
                words = words[2:]
                connections_open = True
            if section == "NETS":
                connections_open = self.net_words(statement, words, connections_open, number)
                if line.rstrip().endswith(";"):
                    self.end_net(statement, number)
                    statement = None
                continue
            statement.extend(words)
            if statement[-1] == ";":
                if section == "COMPONENTS":
                    self.add_component(statement, number)
                else:
                    self.add_port(statement, number)
                statement = None
        if statement is not None or section is not None:
            raise CensusError(f"DEF stops inside {section or 'a statement'} at line {number}")

    def add_component(self, statement, number):
        if len(statement) < 3 or statement[1] in ("+", ";"):
            raise CensusError(f"line {number}: component {statement[0]} has no master")
        self.components[statement[0]] = statement[1]

    def add_port(self, statement, number):
        direction = None
        net = None
        for index, word in enumerate(statement[:-1]):
            if word == "DIRECTION":
                direction = statement[index + 1]
            elif word == "NET":
                net = statement[index + 1]
        if direction is None or net is None:
            raise CensusError(f"line {number}: port {statement[0]} has no NET or DIRECTION")
        self.ports[statement[0]] = direction

    def net_words(self, statement, words, connections_open, number):
        # Read '( instance pin )' groups up to the first '+' or ';'
        index = 0
        while connections_open and index < len(words):
            word = words[index]
            if word in ("+", ";"):
                return False
            if word != "(" or index + 3 >= len(words) or words[index + 3] != ")" or "*" in words[index + 1:index + 3]:
                raise CensusError(f"line {number}: cannot parse the connections of net {statement[0]}")
            statement.append((words[index + 1], words[index + 2]))
            index += 4
        return connections_open

    def end_net(self, statement, number):
        self.nets[statement[0]] = statement[1:]


# Connectivity

class Netlist:
    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros
        self.pin_net = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.undriven = 0
        for master in set(layout.components.values()):
            if master not in macros:
                raise CensusError(f"no LEF macro for master {master}")
        for net, connections in layout.nets.items():
            drivers = []
            for terminal in connections:
                self.pin_net[terminal] = net
                if self.is_output(terminal):
                    drivers.append(terminal)
                else:
                    self.loads[net].append(terminal)
            if len(drivers) == 1:
                self.driver[net] = drivers[0]
            else:
                self.undriven += 1

    def master(self, instance):
        return self.macros[self.layout.components[instance]]

    def direction(self, terminal):
        instance, pin = terminal
        if instance == "PIN":
            if pin not in self.layout.ports:
                raise CensusError(f"net names a port {pin} that PINS lacks")
            return "OUTPUT" if self.layout.ports[pin] == "INPUT" else "INPUT"
        if instance not in self.layout.components:
            raise CensusError(f"net names an instance {instance} that COMPONENTS lacks")
        pins = self.master(instance)["pins"]
        if pin not in pins:
            raise CensusError(f"{self.layout.components[instance]} has no pin {pin}")
        return pins[pin]

    def is_output(self, terminal):
        return self.direction(terminal) == "OUTPUT"

    def pins_of(self, instance, direction):
        return [pin for pin, way in self.master(instance)["pins"].items() if way == direction]

    def is_partition(self, instance):
        return instance != "PIN" and self.master(instance)["class"] == "BLOCK"

    def is_sequential(self, instance):
        return instance != "PIN" and "CLK" in self.master(instance)["pins"]

    def single_driver(self, net):
        if net not in self.driver:
            raise CensusError(f"net {net} has no single driver")
        return self.driver[net]

    def output_net(self, instance):
        outputs = [pin for pin in self.pins_of(instance, "OUTPUT") if (instance, pin) in self.pin_net]
        return self.pin_net[(instance, outputs[0])] if outputs else None

    def source(self, instance, transparent):
        # Walk up through buffers added by the layout to the pin that really drives the net
        seen = set()
        while True:
            inputs = self.pins_of(instance, "INPUT")
            if len(inputs) != 1:
                raise CensusError(f"{instance} is taken for a buffer but has {len(inputs)} inputs")
            net = self.pin_net.get((instance, inputs[0]))
            if net is None:
                raise CensusError(f"input of {instance} is not connected")
            driver = self.single_driver(net)
            if driver[0] != "PIN" and transparent(driver[0]) and driver[0] not in seen:
                seen.add(driver[0])
                instance = driver[0]
                continue
            return driver

    def ends(self, instance, transparent):
        # Pins reached downstream of a buffer, through the buffers added by the layout
        found = []
        stack = [instance]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            net = self.output_net(current)
            if net is None:
                continue
            for load in self.loads[net]:
                if load[0] != "PIN" and transparent(load[0]):
                    stack.append(load[0])
                else:
                    found.append(load)
        return found


# Classification

def unit_of(name):
    levels = name.split(".")
    if len(levels) == 1:
        return "synthesized logic"
    return ".".join(levels[:2]) if levels[1].startswith("u_") else levels[0]


def group_from(table, name):
    for pattern, group in table:
        if re.match(pattern, name):
            return group
    return None


class Census:
    def __init__(self, layout, netlist, synthesized):
        self.layout = layout
        self.netlist = netlist
        self.synthesized = synthesized
        self.names = {unescape(name): name for name in layout.components}
        self.rows = collections.OrderedDict((section, collections.Counter()) for section in SECTIONS)
        self.left_out = collections.Counter()
        self.repeater_kinds = collections.defaultdict(collections.Counter)
        self.hold_heads = collections.Counter()
        self.hold_units = collections.defaultdict(collections.Counter)
        self.other_examples = collections.defaultdict(list)
        self.how = collections.Counter()

    def transparent(self, instance):
        name = unescape(instance)
        return bool(HOLD.match(name) or REPEATER.match(name) or PORT_BUFFER.match(name)
                    or FIXED_REPEATER.match(name))

    def count(self, section, row, instance=None):
        self.rows[section][row] += 1
        if instance is not None and row.startswith("other") and len(self.other_examples[(section, row)]) < 3:
            self.other_examples[(section, row)].append(unescape(instance))

    def run(self):
        for instance, master in self.layout.components.items():
            if FILL.match(master):
                self.left_out[FILL.match(master).group(1).lower()] += 1
                continue
            self.classify(instance, master)

    def classify(self, instance, master):
        name = unescape(instance)
        macro = self.netlist.macros[master]
        if macro["class"] == "BLOCK":
            self.count("partitions", master)
        elif TAP.match(name):
            self.count("physical only", "taps")
        elif ROW_END.match(name):
            self.count("physical only", "row ends")
        elif macro["class"].startswith("ENDCAP") or master.startswith("TAPCELL"):
            self.count("physical only", "other physical-only cells", instance)
        elif name in self.synthesized:
            self.classify_synthesized(instance, master)
        elif FUNCTIONAL_ECO.match(name):
            self.count("functional change", "STATUS.SPILLED")
        elif HOLD.match(name):
            self.count("hold buffers", self.hold_kind(instance), instance)
        elif REPEATER.match(name):
            group = self.repeater_group(instance)
            self.count("repeaters", group, instance)
            self.repeater_kinds[group][re.sub(r"\d+$", "", name)] += 1
        elif FIXED_REPEATER.match(name):
            self.count("fixed repeaters", "render ports" if name.startswith("repeater_rc") else "scan ports")
        elif PORT_BUFFER.match(name):
            self.count("port buffers", "input" if name.startswith("input") else "output")
        elif CLOCK_BUFFER.match(name):
            self.count("clock tree", self.clock_kind(name))
        elif REMAP.match(name):
            self.count("added by the layout", "logic remapped by timing repair")
        elif master.startswith("TIE"):
            self.count("added by the layout", "tie cells")
        else:
            self.count("added by the layout", "other cells", instance)

    def classify_synthesized(self, instance, master):
        pins = self.netlist.macros[master]["pins"]
        if "GCLK" in pins:
            self.count("synthesized", "clock gates")
        elif "CLK" in pins and "SI" in pins:
            self.count("synthesized", "scan flops")
        elif "CLK" in pins:
            self.count("synthesized", "flops without scan")
        else:
            self.count("synthesized", "logic")

    def clock_kind(self, name):
        if name.startswith("clkbuf_leaf_"):
            return "leaf buffers"
        if name.startswith("clkbuf_trunk_"):
            return "partition trunk"
        if re.match(r"clkbuf_\w+_delay_\d+$", name):
            return "delay stages"
        return "root and branch buffers"

    # Hold buffers, by the endpoint of their chain

    def hold_kind(self, instance):
        kinds = set()
        units = set()
        for end in self.netlist.ends(instance, self.transparent):
            kind = self.end_kind(instance, end)
            kinds.add(kind)
            if kind in UNIT_KINDS:
                units.add(unit_of(unescape(end[0])))
        if not kinds:
            kind = "other: no load"
        elif len(kinds) == 1:
            kind = kinds.pop()
        else:
            kind = "other: mixed endpoints"
        if kind in UNIT_KINDS:
            self.hold_units[kind][units.pop() if len(units) == 1 else "more than one unit"] += 1
        if self.is_chain_head(instance):
            self.hold_heads[kind] += 1
        return kind

    def is_chain_head(self, instance):
        net = self.netlist.pin_net.get((instance, self.netlist.pins_of(instance, "INPUT")[0]))
        driver = self.netlist.driver.get(net)
        return driver is None or driver[0] == "PIN" or not HOLD.match(unescape(driver[0]))

    def end_kind(self, instance, end):
        unit, pin = end
        if unit == "PIN":
            return "port: " + (group_from(PORT_GROUPS, pin) or pin)
        if self.netlist.is_partition(unit):
            return "partition pin: " + (group_from(PARTITION_PIN_GROUPS, pin) or pin)
        if self.netlist.is_sequential(unit) and pin == "SI":
            driver = self.netlist.source(instance, self.transparent)
            if driver[0] == "PIN" and driver[1].startswith("scan_in"):
                return "scan port (scan_in)"
            if driver[0] != "PIN" and self.netlist.is_sequential(driver[0]) and not self.netlist.is_partition(driver[0]):
                return "scan hop between top flops"
            return "other: scan input from " + (driver[1] if driver[0] == "PIN" else self.netlist.layout.components[driver[0]])
        name = unescape(unit)
        if SETTINGS_COPY.match(name) and self.starts_in_slices(end):
            return "functional: AXI slices to settings copy"
        starts = self.start_points(end)
        if starts and all(start.startswith("PIN ") for start in starts):
            return "port input to a top register"
        if starts and all(self.netlist.is_partition(start) for start in starts if not start.startswith("PIN ")) \
                and not all(start.startswith("PIN ") for start in starts):
            return "partition output to a top register"
        return "functional: other"

    def starts_in_slices(self, end):
        starts = self.start_points(end)
        return bool(starts) and all(SLICE_REGISTER.match(unescape(start)) for start in starts)

    def start_points(self, end):
        # Registers and ports behind a pin, through combinational cells; None if the cone is too big
        found = set()
        seen = set()
        stack = [end]
        while stack:
            terminal = stack.pop()
            net = self.netlist.pin_net.get(terminal)
            if net is None:
                continue
            driver = self.netlist.single_driver(net)
            if driver in seen:
                continue
            seen.add(driver)
            if len(seen) > CONE_LIMIT:
                return None
            unit = driver[0]
            if unit == "PIN" or self.netlist.is_partition(unit) or self.netlist.is_sequential(unit):
                found.add(unit if unit != "PIN" else "PIN " + driver[1])
                continue
            stack.extend((unit, pin) for pin in self.netlist.pins_of(unit, "INPUT"))
        return found

    # Repeaters, by the net group of the signal they repeat

    def terminal_group(self, terminal):
        unit, pin = terminal
        if unit == "PIN":
            return group_from(PORT_GROUPS, pin) or "other: port " + BUS_BIT.sub("", pin)
        if self.netlist.is_partition(unit):
            return group_from(PARTITION_PIN_GROUPS, pin) or "other: partition pin " + BUS_BIT.sub("", pin)
        name = unescape(unit)
        if not name.startswith("u_") or "." not in name:
            return None
        return group_from(UNIT_GROUPS, name) or "other: " + name.split(".")[0]

    def repeater_group(self, instance):
        # Ports and partition pins decide first, then scan inputs, the driving register's unit,
        # the loads' units, and last the logic around the net
        driver = self.netlist.source(instance, self.transparent)
        ends = self.netlist.ends(instance, self.transparent)
        pin_groups = {self.terminal_group(terminal) for terminal in [driver] + ends
                      if terminal[0] == "PIN" or self.netlist.is_partition(terminal[0])}
        if pin_groups:
            return self.decide("port or partition pin", pin_groups)
        if ends and all(pin == "SI" and self.netlist.is_sequential(unit) for unit, pin in ends):
            self.how["scan inputs"] += 1
            return SCAN
        driver_group = self.terminal_group(driver)
        if driver_group:
            self.how["named driver"] += 1
            return driver_group
        load_groups = {self.terminal_group(terminal) for terminal in ends} - {None}
        if len(load_groups) == 1:
            return self.decide("loads", load_groups)
        forward = self.cone_groups(ends, downstream=True)
        if forward and len(forward) == 1:
            return self.decide("logic downstream", forward)
        backward = self.cone_groups([driver], downstream=False)
        if backward and len(backward) == 1:
            return self.decide("logic upstream", backward)
        self.how["unresolved"] += 1
        return "other: unresolved"

    def decide(self, how, groups):
        if len(groups) > 1:
            self.how[how + ", more than one group"] += 1
            return "other: " + " and ".join(sorted(groups))
        self.how[how] += 1
        return next(iter(groups))

    def cone_groups(self, terminals, downstream):
        # Groups of the named cells, ports and partition pins reached through unnamed logic
        found = set()
        seen = set()
        stack = list(terminals)
        while stack:
            terminal = stack.pop()
            if terminal in seen:
                continue
            seen.add(terminal)
            if len(seen) > CONE_LIMIT:
                return None
            group = self.terminal_group(terminal)
            if group:
                found.add(group)
                continue
            unit = terminal[0]
            if self.netlist.is_sequential(unit):
                continue
            if downstream:
                for pin in self.netlist.pins_of(unit, "OUTPUT"):
                    net = self.netlist.pin_net.get((unit, pin))
                    stack.extend(self.netlist.loads.get(net, []))
            else:
                for pin in self.netlist.pins_of(unit, "INPUT"):
                    net = self.netlist.pin_net.get((unit, pin))
                    if net is not None:
                        stack.append(self.netlist.single_driver(net))
        return found


# Tables

def ordered_rows(census):
    rows = []
    for section, counter in census.rows.items():
        keys = sorted(counter, key=lambda row: (ROW_ORDER.index(row) if row in ROW_ORDER else len(ROW_ORDER),
                                                row.startswith("other"), -counter[row], row))
        rows.extend((section, row, counter[row]) for row in keys)
    return rows


def print_table(rows):
    width = max(len(row) for _, row, _ in rows) + 4
    say("")
    say(f"{'Class':<{width}}{'Cells':>10}")
    section = None
    for name, row, cells in rows:
        if name != section:
            say(name.capitalize())
            section = name
        say(f"  {row:<{width - 2}}{cells:>10,}")


def write_csv(path, rows, source):
    with open(path, "w", newline="") as handle:
        handle.write(f"# Written by scripts/cell_census.py from {source}\n")
        writer = csv.writer(handle)
        writer.writerow(["section", "class", "cells"])
        writer.writerows(rows)
    say(f"wrote {path}")


def read_csv(path):
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(line for line in handle if not line.startswith("#"))
            if next(reader, None) != ["section", "class", "cells"]:
                raise CensusError(f"{path} has no 'section,class,cells' header")
            return [(section, row, int(cells)) for section, row, cells in reader]
    except (OSError, ValueError) as error:
        raise CensusError(f"cannot read {path}: {error}")


def print_comparison(old_rows, new_rows):
    old = collections.OrderedDict(((section, row), cells) for section, row, cells in old_rows)
    new = collections.OrderedDict(((section, row), cells) for section, row, cells in new_rows)
    keys = list(new) + [key for key in old if key not in new]
    width = max(len(row) for _, row in keys) + 4
    say("")
    say(f"{'Class':<{width}}{'Before':>10}{'After':>10}{'Change':>10}")
    section = None
    for key in keys:
        if key[0] != section:
            say(key[0].capitalize())
            section = key[0]
        before, after = old.get(key, 0), new.get(key, 0)
        say(f"  {key[1]:<{width - 2}}{before:>10,}{after:>10,}{after - before:>+10,}")


def flow_count(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CensusError(f"cannot read {path}: {error}")
    counts = re.findall(r"^figures: stage final cells (\d+) ", text, re.M)
    if not counts:
        raise CensusError(f"{path} has no 'figures: stage final cells' line")
    return int(counts[-1])


def main():
    parser = argparse.ArgumentParser(description="Count the routed top's cells by class.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed top DEF")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the top")
    parser.add_argument("--lef", action="append", required=True, help="cell and partition LEF")
    parser.add_argument("--log", help="stage log whose final figures line must give the same count")
    parser.add_argument("--csv", help="write the table to this file")
    parser.add_argument("--compare", help="an earlier --csv file to print against")
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        synthesized = read_synthesized(args.synth)
        layout = Layout(args.def_path)
        say(f"{len(layout.components):,} components, {len(layout.ports):,} ports, {len(layout.nets):,} nets")
        netlist = Netlist(layout, macros)
        if netlist.undriven:
            say(f"note: {netlist.undriven} nets without exactly one driver")

        census = Census(layout, netlist, synthesized)
        census.run()
        rows = ordered_rows(census)
        counted = sum(cells for _, _, cells in rows)
        partitions = sum(census.rows["partitions"].values())
        left_out = sum(census.left_out.values())
        declared = layout.declared["COMPONENTS"]
        totals = [("total", "cells, fillers left out", counted),
                  ("total", "without the partitions (the flow's count)", counted - partitions)]
        totals += [("left out", f"{kind} cells", cells) for kind, cells in sorted(census.left_out.items())]
        print_table(rows + totals)

        say("")
        say("Hold buffers: chains by endpoint")
        for kind, heads in census.hold_heads.most_common():
            say(f"  {kind:<48}{heads:>8,} chains")
        for kind in UNIT_KINDS:
            say(f"Hold buffers, {kind}, by the unit of their endpoints")
            for unit, pairs in census.hold_units[kind].most_common():
                say(f"  {unit:<48}{pairs:>8,}")
        say("Repeaters by kind")
        kinds = sorted({kind for counter in census.repeater_kinds.values() for kind in counter})
        say(f"  {'group':<48}" + "".join(f"{kind:>12}" for kind in kinds))
        for _, group, _ in [row for row in rows if row[0] == "repeaters"]:
            say(f"  {group:<48}" + "".join(f"{census.repeater_kinds[group][kind]:>12,}" for kind in kinds))
        say("Repeaters: how each group was decided")
        for how, cells in census.how.most_common():
            say(f"  {how:<48}{cells:>8,}")
        removed = collections.Counter(master for name, master in synthesized.items() if name not in census.names)
        say(f"Synthesized cells not in the layout: {sum(removed.values())}"
            + (" (" + ", ".join(f"{master} {cells}" for master, cells in removed.most_common(6)) + ")" if removed else ""))
        for (section, row), examples in census.other_examples.items():
            say(f"Examples of {section}, {row}: {', '.join(examples)}")

        if counted + left_out != declared:
            raise CensusError(f"classes add up to {counted + left_out:,}, the DEF declares {declared:,} components")
        if args.log:
            expected = flow_count(args.log)
            if counted - partitions != expected:
                raise CensusError(f"{counted - partitions:,} cells without the partitions, the flow's figures say {expected:,}")
            say(f"flow's final figures: cells {expected:,}, the same")
        if args.csv:
            write_csv(args.csv, rows + totals,
                      f"the DEF of design {layout.design}, {declared:,} components")
        if args.compare:
            print_comparison(read_csv(args.compare), rows + totals)
    except CensusError as error:
        say(f"CELL CENSUS FAIL: {error}")
        return 1
    say("CELL CENSUS DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
