#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
CLOCKS = ("core_clk", "apb_clk")


class TraceError(Exception):
    pass


# NETLIST READER
# Enough of Verilog for the netlists that OpenROAD writes: one module a file
# section, scalar or bus ports, escaped names and concatenated bus pins.

def strip_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def split_top_level(text):
    parts = []
    depth = 0
    current = ""
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current += text[index:end] + " "
            index = end
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
        index += 1
    if current.strip():
        parts.append(current)
    return parts


def parse_connections(text):
    connections = {}
    for part in split_top_level(text):
        match = re.match(r"\s*\.\s*(\\\S+\s|\w+)\s*\((.*)\)\s*$", part, re.S)
        if not match:
            raise TraceError(f"unparsed connection '{part.strip()[:80]}'")
        connections[strip_name(match.group(1))] = match.group(2).strip()
    return connections


def expand(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top_level(expression[1:-1]):
            bits.extend(expand(part, widths))
        return bits
    if re.match(r"^\d+'[bh][0-9a-fA-FxXzZ]+$", expression):
        return [f"const:{expression}"]
    match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", expression)
    if match:
        name, msb, lsb = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    name = strip_name(expression)
    if name in widths:
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.nets = set()
        self.drivers = {}
        self.loads = {}


def read_netlist(path, modules):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            name = statement.split(None, 2)[1].split("(")[0]
            module = Module(name)
            modules[name] = module
            continue
        if module is None:
            raise TraceError(f"{path}: statement outside a module: '{statement[:80]}'")
        if keyword in ("input", "output", "inout", "wire"):
            body = statement[len(keyword):].strip()
            match = re.match(r"^\[(\d+):(\d+)\]\s*(.*)$", body, re.S)
            width = None
            if match:
                width = (int(match.group(1)), int(match.group(2)))
                body = match.group(3)
            for name in split_top_level(body):
                name = strip_name(name)
                module.nets.add(name)
                if width:
                    module.widths[name] = width
                if keyword != "wire":
                    module.ports[name] = keyword
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if not match:
                raise TraceError(f"{path}: unparsed assign '{statement[:80]}'")
            for target, source in zip(expand(match.group(1), module.widths), expand(match.group(2), module.widths)):
                module.drivers[target] = ("assign", source)
            continue
        match = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise TraceError(f"{path}: unparsed statement '{statement[:80]}'")
        module.instances[strip_name(match.group(2))] = (match.group(1), parse_connections(match.group(3)))


# CELL PINS
# Output pins come from the simulation models, so the netlist and the
# simulation agree on every cell.

def read_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(.*?)^\s*endmodule", text, re.S | re.M):
            outputs = set()
            widths = {}
            for declaration in re.finditer(r"\b(input|output)\b([^;)\n]*)", match.group(2)):
                body = re.sub(r"\b(logic|wire|reg)\b", " ", declaration.group(2))
                bus = re.search(r"\[(\d+):(\d+)\]", body)
                body = re.sub(r"\[[^\]]*\]", " ", body)
                for name in body.split(","):
                    words = name.split()
                    if not words:
                        continue
                    if declaration.group(1) == "output":
                        outputs.add(words[-1])
                    if bus:
                        widths[words[-1]] = (int(bus.group(1)), int(bus.group(2)))
            directions[match.group(1)] = (outputs, widths)
            # The LVT and SLVT cells run on renamed copies of the RVT models
            if match.group(1).endswith("_ASAP7_75t_R"):
                for flavour in ("L", "SL"):
                    directions[match.group(1)[:-1] + flavour] = (outputs, widths)
    return directions


def index_module(module, directions, modules):
    for instance, (master, connections) in module.instances.items():
        if master in modules:
            child = modules[master]
            outputs = {port for port, kind in child.ports.items() if kind == "output"}
            widths = child.widths
        elif master in directions:
            outputs, widths = directions[master]
        else:
            raise TraceError(f"{module.name}: no model for {master} ({instance})")
        for pin, expression in connections.items():
            if pin in widths:
                msb, lsb = widths[pin]
                step = -1 if msb >= lsb else 1
                pins = [f"{pin}[{bit}]" for bit in range(msb, lsb + step, step)]
            else:
                pins = [pin]
            nets = expand(expression, module.widths)
            if len(nets) != len(pins):
                raise TraceError(f"{module.name}: {instance}.{pin} has {len(nets)} bits for {len(pins)} pins")
            for pin_bit, net in zip(pins, nets):
                if pin in outputs:
                    if net in module.drivers:
                        raise TraceError(f"{module.name}: net {net} has two drivers")
                    module.drivers[net] = ("pin", instance, pin_bit)
                else:
                    module.loads.setdefault(net, []).append((instance, pin_bit))
    for port, kind in module.ports.items():
        if kind != "input":
            continue
        for net in expand(port, module.widths):
            module.drivers[net] = ("port", net)


def pin_net(module, instance, pin):
    master, connections = module.instances[instance]
    match = re.match(r"^(\w+)\[(\d+)\]$", pin)
    if pin in connections:
        return expand(connections[pin], module.widths)[0]
    if match and match.group(1) in connections:
        base = match.group(1)
        nets = expand(connections[base], module.widths)
        return nets[len(nets) - 1 - int(match.group(2))]
    raise TraceError(f"{module.name}: {instance} has no pin {pin}")


# SIMULATION COPY
# The scan step names each scan_en leaf buffer and its net alike, which
# Verilog does not allow in one module. The copy renames such instances.

def write_copy(path, out, modules):
    clashes = set()
    for module in modules.values():
        clashes |= set(module.instances) & module.nets
    pattern = re.compile(r"^(\s*[A-Za-z]\w*\s+)(\\\S+\s|\w+)(\s*\()")
    renamed = 0
    with open(path) as source, open(out, "w") as target:
        for line in source:
            match = pattern.match(line)
            if match and strip_name(match.group(2)) in clashes and match.group(1).split()[0] not in ("module", "input", "output", "wire"):
                line = match.group(1) + strip_name(match.group(2)) + "_cell" + line[match.end(2):]
                renamed += 1
            target.write(line)
    return renamed


# CHAIN TRACE
# Walk back from a scan output through buffers and inverters. A scan flop
# adds a stage and the walk goes on from its SI. A slice is entered at its
# scan_out pin and left at the scan_in pin of the same chain.

def trace_back(module, net, modules, slice_chains, end_port):
    stages = []
    traversals = []
    inversion = 0
    seen = set()
    while True:
        if net in seen:
            raise TraceError(f"{module.name}: chain of {end_port} loops at net {net}")
        seen.add(net)
        driver = module.drivers.get(net)
        if driver is None:
            raise TraceError(f"{module.name}: chain of {end_port} stops at undriven net {net}")
        if driver[0] == "port":
            return driver[1], stages, inversion, traversals
        if driver[0] == "assign":
            net = driver[1]
            continue
        _, instance, pin = driver
        master = module.instances[instance][0]
        if SCAN_FLOP.match(master) and pin == "QN":
            stages.append((module.name, instance))
            inversion ^= 1
            net = pin_net(module, instance, "SI")
        elif BUFFER.match(master):
            net = pin_net(module, instance, "A")
        elif INVERTER.match(master):
            inversion ^= 1
            net = pin_net(module, instance, "A")
        elif master in modules and pin.startswith("scan_out["):
            bit = int(pin[len("scan_out["):-1])
            child_stages, child_inversion, _ = slice_chains[master][bit]
            stages.extend((f"{instance}/{cell}", name) for cell, name in reversed(child_stages))
            inversion ^= child_inversion
            traversals.append(f"{instance} chain {bit}")
            net = pin_net(module, instance, f"scan_in[{bit}]")
        else:
            raise TraceError(f"{module.name}: chain of {end_port} reaches {master} {instance} pin {pin}, "
                             f"which is neither a scan flop, a buffer nor an inverter")


def trace_chains(module, modules, slice_chains):
    chains = {}
    width = module.widths.get("scan_out")
    if width is None or "scan_in" not in module.widths:
        raise TraceError(f"{module.name}: no scan_in or scan_out bus")
    for bit in range(min(width), max(width) + 1):
        port = f"scan_out[{bit}]"
        start, stages, inversion, traversals = trace_back(module, port, modules, slice_chains, port)
        if start != f"scan_in[{bit}]":
            raise TraceError(f"{module.name}: {port} traces back to {start}, not scan_in[{bit}]")
        if not stages:
            raise TraceError(f"{module.name}: {port} has no flop between it and scan_in[{bit}]")
        chains[bit] = (list(reversed(stages)), inversion, ", ".join(reversed(traversals)))
    return chains


# CLOCK TRACE
# Each flop's clock is followed back through buffers and clock gates to a
# port, through the slice's core_clk pin at the top.

def clock_source(module, net, modules):
    inversion = 0
    seen = set()
    while True:
        if net in seen:
            raise TraceError(f"{module.name}: clock loop at net {net}")
        seen.add(net)
        driver = module.drivers.get(net)
        if driver is None:
            raise TraceError(f"{module.name}: clock net {net} is undriven")
        if driver[0] == "port":
            return driver[1], inversion
        if driver[0] == "assign":
            net = driver[1]
            continue
        _, instance, pin = driver
        master = module.instances[instance][0]
        if BUFFER.match(master):
            net = pin_net(module, instance, "A")
        elif INVERTER.match(master):
            inversion ^= 1
            net = pin_net(module, instance, "A")
        elif CLOCK_GATE.match(master) and pin == "GCLK":
            net = pin_net(module, instance, "CLK")
        else:
            raise TraceError(f"{module.name}: clock net {net} is driven by {master} {instance}")


def chain_clock(top, modules, stages, name):
    clocks = set()
    cache = {}
    for path, instance in stages:
        parts = path.split("/")
        if len(parts) == 1:
            module = modules[parts[0]]
            key = (parts[0], pin_net(module, instance, "CLK"))
            if key not in cache:
                cache[key] = clock_source(module, key[1], modules)
            clocks.add(cache[key])
        else:
            slice_instance, slice_module = parts
            module = modules[slice_module]
            key = (slice_module, pin_net(module, instance, "CLK"))
            if key not in cache:
                cache[key] = clock_source(module, key[1], modules)
            port, inversion = cache[key]
            outer = (top.name, pin_net(top, slice_instance, port))
            if outer not in cache:
                cache[outer] = clock_source(top, outer[1], modules)
            outer_port, outer_inversion = cache[outer]
            clocks.add((outer_port, inversion ^ outer_inversion))
    if len(clocks) != 1:
        raise TraceError(f"chain {name} has flops on more than one clock: {sorted(clocks)}")
    port, inversion = clocks.pop()
    if port not in CLOCKS or inversion:
        raise TraceError(f"chain {name} is clocked by {'inverted ' if inversion else ''}{port}")
    return port


# FLOW LOG
def read_log(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^scan: chain (\d+) on (\w+) has (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not lengths:
        raise TraceError(f"{path}: no 'scan: chain' line")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--top-log")
    parser.add_argument("--slice-log")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-copy", required=True)
    parser.add_argument("--slice-copy", required=True)
    arguments = parser.parse_args()

    try:
        model_paths = []
        for pattern in arguments.models:
            found = glob.glob(pattern)
            if not found:
                raise TraceError(f"no model file matches {pattern}")
            model_paths.extend(found)
        directions = read_directions(model_paths)

        modules = {}
        for path in (arguments.slice, arguments.top):
            if not os.path.isfile(path):
                raise TraceError(f"no netlist {path}")
            read_netlist(path, modules)
        for name in ("qsr_slice", "qsr_top"):
            if name not in modules:
                raise TraceError(f"no module {name} in the netlists")
        for path, copy in ((arguments.slice, arguments.slice_copy), (arguments.top, arguments.top_copy)):
            renamed = write_copy(path, copy, modules)
            if renamed:
                print(f"scan_shift: {renamed} instances of {os.path.basename(path)} share a net's name, renamed in {copy}")
        slice_module = modules["qsr_slice"]
        top = modules["qsr_top"]
        index_module(slice_module, directions, modules)
        index_module(top, directions, modules)

        # SLICE CHAINS
        slice_chains = {"qsr_slice": trace_chains(slice_module, modules, {})}
        for bit, (stages, inversion, _) in sorted(slice_chains["qsr_slice"].items()):
            print(f"scan_shift: qsr_slice chain {bit} has {len(stages)} flops")

        # TOP CHAINS
        top_chains = trace_chains(top, modules, slice_chains)

        # COVERAGE
        # A flop left off every chain, or on two, means a bypassed or doubled link
        problems = []
        for module in (slice_module, top):
            for name, (master, _) in sorted(module.instances.items()):
                if STORAGE.match(master) and not SCAN_FLOP.match(master):
                    problems.append(f"{module.name}: {name} ({master}) is not a scan flop")
            flops = {name for name, (master, _) in module.instances.items() if SCAN_FLOP.match(master)}
            chains = slice_chains["qsr_slice"] if module is slice_module else top_chains
            owned = [name for stages, _, _ in chains.values() for path, name in stages if path == module.name]
            doubled = {name for name, count in collections.Counter(owned).items() if count > 1}
            missing = flops - set(owned)
            for name in sorted(missing)[:10]:
                problems.append(f"{module.name}: scan flop {name} is on no chain")
            for name in sorted(doubled)[:10]:
                problems.append(f"{module.name}: scan flop {name} is on more than one chain")
            if missing or doubled:
                problems.append(f"{module.name}: {len(missing)} flops on no chain, {len(doubled)} on several")
        slice_instances = [name for name, (master, _) in top.instances.items() if master == "qsr_slice"]
        used = collections.Counter(path.split("/")[0] for stages, _, _ in top_chains.values() for path, _ in stages if "/" in path)
        for instance in slice_instances:
            count = used[instance]
            expected = sum(len(stages) for stages, _, _ in slice_chains["qsr_slice"].values())
            if count != expected:
                problems.append(f"qsr_top: {count} flops of {instance} on the top chains, against {expected}")

        # CLOCKS AND LOG
        top_log = read_log(arguments.top_log) if arguments.top_log else {}
        slice_log = read_log(arguments.slice_log) if arguments.slice_log else {}
        for bit, (stages, _, _) in sorted(slice_chains["qsr_slice"].items()):
            if slice_log and slice_log.get(bit, (None, None))[1] != len(stages):
                problems.append(f"qsr_slice chain {bit}: {len(stages)} flops traced, log says {slice_log.get(bit)}")
        lines = []
        for bit, (stages, inversion, traversals) in sorted(top_chains.items()):
            clock = chain_clock(top, modules, stages, f"scan_out[{bit}]")
            top_flops = sum(1 for path, _ in stages if "/" not in path)
            where = f", through {traversals}" if traversals else ""
            print(f"scan_shift: chain {bit} on {clock} has {len(stages)} flops "
                  f"({top_flops} in qsr_top{where}), inversion {inversion}")
            if bit in top_log:
                logged_clock, logged_length = top_log[bit]
                if (logged_clock, logged_length) != (clock, len(stages)):
                    problems.append(f"chain {bit}: {len(stages)} flops on {clock} traced, "
                                    f"log says {logged_length} on {logged_clock}")
            lines.append(f"{bit} {len(stages)} {inversion} {CLOCKS.index(clock)}")
        if top_log and set(top_log) - set(top_chains):
            problems.append(f"log names chains {sorted(set(top_log) - set(top_chains))} that are not at the ports")
    except (TraceError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1

    if problems:
        for problem in problems:
            print(f"scan_shift: {problem}")
        print(f"SCAN SHIFT FAIL: {len(problems)} chain problems in the netlists")
        return 1
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
