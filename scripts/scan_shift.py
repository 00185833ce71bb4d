#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import random
import re
import shlex
import subprocess
import sys
import time

CELL_MODELS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v"
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
BUFFER = re.compile(r"^(BUF|HB)[A-Za-z0-9]*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)[A-Za-z0-9]*_ASAP7_75t_")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^DFF[HL]Q[N]?x\d+_ASAP7_75t_")
PARTITION = "bin_engine"
PARTITION_CHAINS = 8


class TraceError(Exception):
    pass


def say(text):
    print(text, flush=True)


# Netlist reading

def statements(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    token = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=#]")
    current = []
    for match in token.finditer(text):
        word = match.group(0)
        if word == ";":
            yield current
            current = []
        elif word in ("endmodule",):
            yield [word]
        else:
            current.append(word)
    if current:
        yield current


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []


def parse_range(words, index):
    # Read an optional [msb:lsb] at words[index]
    if index < len(words) and words[index] == "[":
        msb = int(words[index + 1])
        lsb = int(words[index + 3])
        return (msb, lsb), index + 5
    return None, index


def parse_expression(words, index, module):
    # Return the bits of one connection, most significant first
    word = words[index]
    if word == "{":
        bits = []
        index += 1
        while words[index] != "}":
            part, index = parse_expression(words, index, module)
            bits += part
            if words[index] == ",":
                index += 1
        return bits, index + 1
    if re.match(r"\d+'[bhd]", word):
        width, value = word.split("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0]]
        number = int(value[1:].replace("_", ""), base)
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], index + 1
    name = word
    if index + 1 < len(words) and words[index + 1] == "[":
        if words[index + 3] == ":":
            msb, lsb = int(words[index + 2]), int(words[index + 4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], index + 6
        return [f"{name}[{words[index + 2]}]"], index + 4
    if name in module.widths and module.widths[name] is not None:
        msb, lsb = module.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], index + 1
    return [name], index + 1


def read_netlist(path):
    modules = {}
    module = None
    for words in statements(path):
        if not words:
            continue
        head = words[0]
        if head == "module":
            module = Module(words[1])
            modules[module.name] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            continue
        elif head in ("input", "output", "inout", "wire"):
            span, index = parse_range(words, 1)
            for name in [word for word in words[index:] if word != ","]:
                module.widths[name] = span
                if head != "wire":
                    module.directions[name] = head
        elif head == "assign":
            equal = words.index("=")
            left, _ = parse_expression(words, 1, module)
            right, _ = parse_expression(words, equal + 1, module)
            module.aliases += list(zip(left, right))
        else:
            cell, name = words[0], words[1]
            pins = {}
            index = 3
            while index < len(words) and words[index] == ".":
                pin = words[index + 1]
                if words[index + 3] == ")":
                    index += 4
                else:
                    bits, index = parse_expression(words, index + 3, module)
                    pins[pin] = bits
                    index += 1
                if index < len(words) and words[index] == ",":
                    index += 1
            module.instances[name] = (cell, pins)
    return modules


class Design:
    # Connectivity of one flat module, with assign aliases merged
    def __init__(self, module, partition_ports=None):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.loads = {}
        self.drivers = {}
        self.partition_ports = partition_ports or {}
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                width = len(bits)
                for offset, bit in enumerate(bits):
                    pin_bit = pin if width == 1 and cell != PARTITION else f"{pin}[{width - 1 - offset}]"
                    net = self.find(bit)
                    if self.is_output(cell, pin):
                        self.drivers.setdefault(net, []).append((name, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        self.port_nets = {}
        for port, direction in module.directions.items():
            span = module.widths[port]
            if span is None:
                bits = [port]
            else:
                step = -1 if span[0] >= span[1] else 1
                bits = [f"{port}[{bit}]" for bit in range(span[0], span[1] + step, step)]
            for bit in bits:
                self.port_nets.setdefault(self.find(bit), []).append((direction, bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, left, right):
        self.parent[self.find(left)] = self.find(right)

    def is_output(self, cell, pin):
        if cell == PARTITION:
            return self.partition_ports.get(pin) == "output"
        return pin in OUTPUT_PINS

    def pin_net(self, instance, pin_bit):
        cell, pins = self.module.instances[instance]
        match = re.match(r"(\w+)\[(\d+)\]$", pin_bit)
        if pin_bit in pins:
            return self.find(pins[pin_bit][0])
        if match and match.group(1) in pins:
            bits = pins[match.group(1)]
            offset = len(bits) - 1 - int(match.group(2))
            if 0 <= offset < len(bits):
                return self.find(bits[offset])
        return None


# Chain tracing

def scan_loads(design, net, inversions, steps):
    # Follow a net through buffers and inverters to every scan input or scan_out port
    found = []
    for direction, bit in design.port_nets.get(net, []):
        if direction == "output" and bit.startswith("scan_out["):
            found.append(("port", bit, inversions, steps))
    for instance, pin in design.loads.get(net, []):
        cell = design.module.instances[instance][0]
        if SCAN_FLOP.match(cell) and pin == "SI":
            found.append(("flop", instance, inversions, steps))
        elif cell == PARTITION and pin.startswith("scan_in["):
            found.append(("partition", (instance, int(pin[8:-1])), inversions, steps))
        elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
            after = design.pin_net(instance, "Y")
            if after is None:
                continue
            turned = inversions + (1 if INVERTER.match(cell) else 0)
            found += scan_loads(design, after, turned, steps + [instance])
    return found


def trace_chain(design, index, partition_chains):
    # Walk one chain from scan_in[index] to its scan_out port
    net = design.find(f"scan_in[{index}]")
    flops = []
    passed = []
    inverters = 0
    buffers = 0
    seen = set()
    while True:
        ends = scan_loads(design, net, 0, [])
        if not ends:
            raise TraceError(f"chain {index} stops at net {net}: no scan input or scan_out port reads it")
        if len(ends) > 1:
            names = ", ".join(str(end[1]) for end in ends[:4])
            raise TraceError(f"chain {index} forks at net {net} into {names}")
        kind, target, turned, steps = ends[0]
        inverters += turned
        buffers += len(steps) - turned
        if kind == "port":
            if target != f"scan_out[{index}]":
                raise TraceError(f"chain {index} ends on {target}")
            break
        if kind == "flop":
            if target in seen:
                raise TraceError(f"chain {index} loops at {target}")
            seen.add(target)
            flops.append(target)
            net = design.pin_net(target, "QN")
            if net is None:
                raise TraceError(f"chain {index} stops at {target}, whose QN is open")
        else:
            instance, chain = target
            if (instance, chain) in seen:
                raise TraceError(f"chain {index} loops through {instance} chain {chain}")
            seen.add((instance, chain))
            passed.append((instance, chain))
            net = design.pin_net(instance, f"scan_out[{chain}]")
            if net is None:
                raise TraceError(f"chain {index} stops at {instance} scan_out[{chain}], which is open")
    length = len(flops) + sum(partition_chains[chain]["length"] for _, chain in passed)
    parity = len(flops) + inverters + sum(partition_chains[chain]["parity"] for _, chain in passed)
    return {"length": length, "parity": parity % 2, "flops": flops, "passed": passed,
            "inverters": inverters, "buffers": buffers}


def trace_level(design, count, partition_chains):
    # Trace every chain of a level, and account for every scan flop
    chains = {}
    errors = []
    for index in range(count):
        try:
            chains[index] = trace_chain(design, index, partition_chains)
        except TraceError as error:
            errors.append(str(error))
    owner = {}
    for index, chain in chains.items():
        for flop in chain["flops"]:
            if flop in owner:
                errors.append(f"{flop} sits on chains {owner[flop]} and {index}")
            owner[flop] = index
    scan_flops = [name for name, (cell, _) in design.module.instances.items() if SCAN_FLOP.match(cell)]
    loose = [name for name in scan_flops if name not in owner]
    if loose and not errors:
        errors.append(f"{len(loose)} scan flops are on no chain, first {loose[0]}")
    used = {}
    for index, chain in chains.items():
        for instance, partition_chain in chain["passed"]:
            used.setdefault(instance, []).append(partition_chain)
            if partition_chain != index % PARTITION_CHAINS:
                errors.append(f"chain {index} passes {instance} chain {partition_chain}, "
                              f"expected chain {index % PARTITION_CHAINS}")
    partitions = [name for name, (cell, _) in design.module.instances.items() if cell == PARTITION]
    for name in partitions:
        if sorted(used.get(name, [])) != list(range(PARTITION_CHAINS)):
            errors.append(f"{name} chains passed: {sorted(used.get(name, []))}")
    plain = sum(1 for cell, _ in design.module.instances.values() if PLAIN_FLOP.match(cell))
    return chains, errors, len(scan_flops), plain


# Simulation inputs

def cell_models(masters, flow_home, out_dir, own_modules):
    # Copy the kit's models of the used cells, one flavour renamed from the RVT text
    text = ""
    for path in sorted(glob.glob(os.path.join(flow_home, CELL_MODELS))):
        with open(path) as handle:
            text += handle.read() + "\n"
    if not text:
        raise TraceError(f"no cell models under {os.path.join(flow_home, CELL_MODELS)}")
    primitives = {}
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, flags=re.S | re.M):
        primitives.setdefault(match.group(1), match.group(0))
    bodies = {}
    for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, flags=re.S | re.M):
        bodies.setdefault(match.group(1), match.group(0))

    # Give each flop a 10 ps clock-to-output delay. The models have none, and a flop
    # behind a clock gate or tree buffer sees its edge a delta later, so without the
    # delay a shift would rest on the order in which the simulator takes the events.
    lines = ["`timescale 1ns/10ps"] + list(primitives.values())
    missing = []
    for master in sorted(masters):
        if master in own_modules:
            continue
        base = FLAVOUR.sub("_ASAP7_75t_R", master)
        body = bodies.get(base)
        if body is None:
            missing.append(master)
            continue
        body = body.replace(f"module {base} ", f"module {master} ", 1)
        if re.match(r"^(SDF|DFF)", master):
            body, count = re.subn(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", body)
            if count != 1:
                raise TraceError(f"cannot find the output stage of {master} in its model")
        lines.append(f"`celldefine\n{body}\n`endcelldefine")
    path = os.path.join(out_dir, "cells.v")
    with open(path, "w") as handle:
        handle.write("\n\n".join(lines) + "\n")
    return path, missing


def module_names(path):
    with open(path) as handle:
        return set(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))


def physical_stubs(modules, masters, out_dir):
    # Write empty modules for taps and fillers, which connect to nothing
    stubs = []
    for master in sorted(masters):
        if all(not pins for module in modules for cell, pins in module.instances.values() if cell == master):
            stubs.append(master)
    path = os.path.join(out_dir, "physical.v")
    with open(path, "w") as handle:
        for master in stubs:
            handle.write(f"module {master};\nendmodule\n")
    return path, set(stubs)


def write_pattern(path, count, cycles, seed):
    # One line a cycle, chain count-1 first, as the bench reads it
    generator = random.Random(seed)
    rows = [[generator.getrandbits(1) for _ in range(count)] for _ in range(cycles)]
    with open(path, "w") as handle:
        for row in rows:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    return rows


def check_samples(log_path, rows, chains, count):
    # Compare each scan_out with its scan_in, the chain's length later
    samples = {}
    done = False
    with open(log_path, errors="replace") as handle:
        for line in handle:
            match = re.match(r"^SCAN (\d+) ([01xXzZ]+)\s*$", line)
            if match:
                bits = match.group(2)
                if len(bits) != count:
                    raise TraceError(f"sample line with {len(bits)} bits: {line.strip()}")
                samples[int(match.group(1))] = bits[::-1]
            elif line.startswith("SCAN DONE"):
                done = True
    cycles = len(rows)
    if not done or sorted(samples) != list(range(cycles)):
        raise TraceError(f"the simulation gave {len(samples)} of {cycles} samples, see {log_path}")
    results = {}
    for index, chain in chains.items():
        length = chain["length"]
        wrong = []
        for cycle in range(length, cycles):
            expected = str(rows[cycle - length][index] ^ chain["parity"])
            if samples[cycle][index] != expected:
                wrong.append(cycle)
        known = next((cycle for cycle in range(cycles) if samples[cycle][index] in "01"), None)
        results[index] = (cycles - length, wrong, known)
    return results


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a placed netlist and shift a pattern through it")
    parser.add_argument("level", choices=["bin_engine", "binner"])
    parser.add_argument("--netlist", required=True, help="placed netlist of the level, chains stitched")
    parser.add_argument("--partition", help="partition netlist, for the top")
    parser.add_argument("--model", action="append", default=[], help="model of a macro or clock gate")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True, help="run folder; the simulator reads OUT/files.f")
    parser.add_argument("--simulator", required=True, help="command that runs OUT/files.f")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace-only", action="store_true")
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.out, exist_ok=True)

    # Trace the partition's chains, then the level's own
    partition_chains = {}
    partition_module = None
    if args.level == "binner":
        if not args.partition:
            parser.error("the top needs --partition")
        say(f"scan: reading {args.partition}")
        partition_module = read_netlist(args.partition).get(PARTITION)
        if partition_module is None:
            raise TraceError(f"{args.partition} has no module {PARTITION}")
        partition_chains, errors, _, _ = trace_level(Design(partition_module), PARTITION_CHAINS, {})
        if errors:
            raise TraceError("partition: " + "; ".join(errors))
    say(f"scan: reading {args.netlist}")
    module = read_netlist(args.netlist).get(args.level)
    if module is None:
        raise TraceError(f"{args.netlist} has no module {args.level}")
    ports = partition_module.directions if partition_module else {}
    design = Design(module, ports)
    span = module.widths.get("scan_in")
    if span is None:
        raise TraceError(f"{args.level} has no scan_in bus")
    count = abs(span[0] - span[1]) + 1
    chains, errors, scan_flops, plain = trace_level(design, count, partition_chains)
    say(f"scan: {args.level} has {count} chains, {scan_flops} scan flops of its own and {plain} plain flops")
    for error in errors:
        say(f"scan: FAIL {error}")
    if errors:
        return 1
    for index, chain in chains.items():
        through = " ".join(f"{name}.{chain_index}" for name, chain_index in chain["passed"])
        say(f"scan: chain {index:2d} traced, {chain['length']} flops, {chain['inverters']} inverters, "
            f"{chain['buffers']} buffers, {'inverting' if chain['parity'] else 'not inverting'}"
            f"{', through ' + through if through else ''}")
    if args.trace_only:
        return 0

    # Gather the models and write the file list
    own_modules = set()
    for path in args.model:
        own_modules |= module_names(path)
    masters = {cell for cell, _ in module.instances.values()}
    modules = [module]
    if partition_module:
        masters |= {cell for cell, _ in partition_module.instances.values()}
        modules.append(partition_module)
    masters.discard(PARTITION)
    stubs_path, stubs = physical_stubs(modules, masters, args.out)
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise TraceError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    cells_path, missing = cell_models(masters - stubs, flow_home, args.out, own_modules)
    if missing:
        raise TraceError(f"no model for {len(missing)} cells, first {missing[0]}")
    files = [os.path.abspath(cells_path), os.path.abspath(stubs_path)] + [os.path.abspath(path) for path in args.model]
    if args.partition:
        files.append(os.path.abspath(args.partition))
    files += [os.path.abspath(args.netlist), os.path.abspath(args.bench)]
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")

    # Shift a random pattern longer than the longest chain, then compare
    longest = max(chain["length"] for chain in chains.values())
    cycles = 2 * longest + 64
    pattern_path = os.path.join(args.out, "pattern.txt")
    rows = write_pattern(pattern_path, count, cycles, args.seed)
    log_path = os.path.join(args.out, "simulation.log")
    command = f"{args.simulator} +pattern={pattern_path} +cycles={cycles}"
    say(f"scan: simulating {cycles} shift cycles, log in {log_path}")
    sim_started = time.time()
    with open(log_path, "w") as log:
        status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT).returncode
    say(f"scan: simulation ended with status {status} after {time.time() - sim_started:.0f} s")
    if status != 0:
        with open(log_path, errors="replace") as log:
            for line in log.readlines()[-15:]:
                say("  " + line.rstrip())
        raise TraceError(f"the simulation failed with status {status}")
    results = check_samples(log_path, rows, chains, count)
    failed = 0
    for index, (compared, wrong, known) in results.items():
        chain = chains[index]
        if wrong:
            failed += 1
            say(f"scan: chain {index:2d} FAIL, {len(wrong)} of {compared} bits wrong after {chain['length']} "
                f"cycles, first at cycle {wrong[0]}, first known output at cycle {known}")
        else:
            say(f"scan: chain {index:2d} pass, {compared} bits out after exactly {chain['length']} cycles")
    say(f"scan: {args.level} {count - failed} passed, {failed} failed in {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except TraceError as error:
        say(f"scan: FAIL {error}")
        sys.exit(1)
