#!/usr/bin/env python3
"""Scan shift check"""

import argparse
import glob
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]

# Chain clocks by level, one entry per scan_in bit
CHAIN_CLOCKS = {
    "dec_lane": ["clk", "clk", "clk", "clk"],
    "ieper_dec": ["clk", "clk", "clk", "clk", "reg_clk"],
}
SHIFT_VALUES = {"scan_en": 1, "test_mode": 1}
COMPARED_BITS = 256

# Flops that may not drive a scan output
# The release stages of reset_sync take the asynchronous assertion of the
# clear stages, so their first stage counts as a synchronizer input too.
SYNCHRONIZER_FIRST = re.compile(r"first_stage|clear_stage\[0\]|release_stage\[0\]")

FLAVOUR = re.compile(r"_ASAP7_75t_[A-Z]+$")
TOKEN = re.compile(r"\\(\S+)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|(\S)")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class CheckError(Exception):
    pass


class Broken(Exception):
    pass


def display(path):
    return "/".join(name.lstrip("\\") for name in path)


def log(message):
    print(f"scan shift: {message}", flush=True)


# Cell and macro pins

def read_cell_pins(path):
    pins = {}
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.groups()
        cell = {}
        for direction, declared in re.findall(r"\b(input|output|inout)\b([^;]*);", body):
            declared = re.sub(r"\b(logic|wire|reg)\b", "", declared)
            width = re.match(r"\s*\[(\d+):(\d+)\]", declared)
            declared = re.sub(r"\[\d+:\d+\]", "", declared)
            for pin in re.findall(r"\w+", declared):
                cell[pin] = (direction, (int(width.group(1)), int(width.group(2))) if width else None)
        # ANSI ports in the macro models
        header = re.match(r"\s*(?:#\s*\(.*?\))?\s*\((.*?)\)\s*;", body, flags=re.S)
        if header:
            for direction, width_text, pin in re.findall(
                    r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(\[\d+:\d+\])?\s*(\w+)", header.group(1)):
                width = re.match(r"\[(\d+):(\d+)\]", width_text) if width_text else None
                cell[pin] = (direction, (int(width.group(1)), int(width.group(2))) if width else None)
        pins[name] = cell
    return pins


# Structural netlist

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.pins = {}
        self.ranges = {}
        self.instances = []
        self.index = {}
        self.driver = {}
        self.conflicts = []

    def bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [name]
        step = -1 if span[0] >= span[1] else 1
        return [f"{name}[{index}]" for index in range(span[0], span[1] + step, step)]


def tokens_of(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
    result = []
    for escaped, constant, name, number, other in TOKEN.findall(text):
        if escaped:
            result.append(escaped if SIMPLE_NAME.match(escaped) else "\\" + escaped)
        else:
            result.append(constant or name or number or other)
    return result


def parse_expression(module, tokens, position):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(module, tokens, position)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        width, value = token.split("'")
        value = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()])
        return [f"'{(value >> bit) & 1}" for bit in reversed(range(int(width)))], position + 1
    if tokens[position + 1] == "[":
        high = int(tokens[position + 2])
        if tokens[position + 3] == ":":
            low = int(tokens[position + 4])
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)], position + 6
        return [f"{token}[{high}]"], position + 4
    return module.bits(token), position + 1


def parse_netlist(path):
    tokens = tokens_of(path)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            raise CheckError(f"{path}: expected module, found {tokens[position]!r}")
        module = Module(tokens[position + 1])
        position = tokens.index(";", position) + 1
        instances = []
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                declared = tokens[position + 1:end]
                span = None
                if declared[0] == "[":
                    span = (int(declared[1]), int(declared[3]))
                    declared = declared[5:]
                for name in declared:
                    if name == ",":
                        continue
                    if span:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.ports.append(name)
                        module.pins[name] = (keyword, span)
                position = end + 1
            elif keyword == "assign":
                target, position = parse_expression(module, tokens, position + 1)
                source, position = parse_expression(module, tokens, position + 1)
                for net, value in zip(target, source):
                    module.driver[net] = ("assign", value)
                position += 1
            else:
                cell = keyword
                position += 1
                if tokens[position] == "#":
                    raise CheckError(f"{path}: parameters on instance of {cell} are not read")
                name = tokens[position]
                position += 2
                connections = []
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = tokens[position + 1]
                    position += 3
                    bits = []
                    if tokens[position] != ")":
                        bits, position = parse_expression(module, tokens, position)
                    connections.append((pin, bits))
                    position += 1
                instances.append((cell, name, connections))
                position += 2
        modules[module.name] = module
        module.raw_instances = instances
        position += 1
    return modules


def connect(module, pins_of):
    for port in module.ports:
        if module.pins[port][0] == "input":
            for net in module.bits(port):
                module.driver[net] = ("port", net)
    for cell, name, connections in module.raw_instances:
        pins = pins_of(cell)
        if pins is None:
            raise CheckError(f"{module.name}: no model for cell {cell} ({name})")
        conn = {}
        index = len(module.instances)
        for pin, bits in connections:
            if pin not in pins:
                raise CheckError(f"{module.name}: {cell} has no pin {pin} ({name})")
            direction, span = pins[pin]
            keys = [pin] if span is None else [f"{pin}[{bit}]" for bit in (
                range(span[0], span[1] - 1, -1) if span[0] >= span[1] else range(span[0], span[1] + 1))]
            if bits and len(bits) != len(keys):
                raise CheckError(f"{module.name}: {name}/{pin} has {len(bits)} bits, expected {len(keys)}")
            for key, net in zip(keys, bits):
                conn[key] = net
                if direction == "output":
                    if net in module.driver:
                        module.conflicts.append(net)
                    module.driver[net] = ("cell", index, key)
        module.instances.append((cell, name, conn))
        module.index[name] = index
    del module.raw_instances


# Chain and clock tracing

def kind_of(cell):
    base = FLAVOUR.sub("", cell)
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if base.startswith("ICG"):
        return "gate"
    if base.startswith("SDF"):
        return "scan"
    if base.startswith(("DFF", "DHL", "DLL")):
        return "flop"
    return "logic"


class Tracer:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.chain_cache = {}
        self.root_cache = {}

    def scan_back(self, module, net):
        """Stages from net back to an input port, last stage first"""
        key = (module.name, net)
        if key in self.chain_cache:
            return self.chain_cache[key]
        stages, inversions, steps = [], 0, 0
        while True:
            steps += 1
            if steps > 4 * len(module.instances) + 10:
                raise Broken(f"{module.name}: loop through {net}")
            driver = module.driver.get(net)
            if driver is None:
                raise Broken(f"{module.name}: net {net} has no driver")
            if driver[0] == "port":
                break
            if driver[0] == "assign":
                if driver[1].startswith("'"):
                    raise Broken(f"{module.name}: net {net} is tied to {driver[1][1]}")
                net = driver[1]
                continue
            cell, name, conn = module.instances[driver[1]]
            kind = kind_of(cell)
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                net = conn.get("A")
            elif kind == "scan" and driver[2] == "QN":
                stages.append((module.name, (name,)))
                inversions += 1
                net = conn.get("SI")
            elif cell in self.modules:
                inner, inner_inversions, inner_port = self.scan_back(self.modules[cell], driver[2])
                stages.extend((owner, (name,) + path) for owner, path in inner)
                inversions += inner_inversions
                net = conn.get(inner_port)
            else:
                raise Broken(f"{module.name}: net {net} is driven by {cell} {name}/{driver[2]}")
            if net is None:
                raise Broken(f"{module.name}: {name} has an open input on the chain")
        result = (stages, inversions, net)
        self.chain_cache[key] = result
        return result

    def root(self, module, net, through_gates):
        """Input port and inversion count behind a net"""
        key = (module.name, net, through_gates)
        if key in self.root_cache:
            return self.root_cache[key]
        inversions = 0
        for _ in range(1000):
            if net is None:
                net = "an open pin"
                break
            driver = module.driver.get(net)
            if driver is None:
                net = f"undriven net {net}"
                break
            if driver[0] == "port":
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            cell, name, conn = module.instances[driver[1]]
            kind = kind_of(cell)
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                net = conn.get("A")
            elif kind == "gate" and through_gates:
                net = conn.get("CLK")
            else:
                net = f"{cell} {name}/{driver[2]}"
                break
        result = (net, inversions % 2)
        self.root_cache[key] = result
        return result

    def pin_root(self, path, pin, through_gates):
        """Top-level source of a pin of the flop at an instance path"""
        chain = [self.top]
        for name in path[:-1]:
            chain.append(self.modules[chain[-1].instances[chain[-1].index[name]][0]])
        flop = chain[-1].instances[chain[-1].index[path[-1]]]
        net, inversions = self.root(chain[-1], flop[2].get(pin), through_gates)
        for depth in range(len(path) - 2, -1, -1):
            parent = chain[depth]
            connections = parent.instances[parent.index[path[depth]]][2]
            if net not in connections:
                break
            net, more = self.root(parent, connections[net], through_gates)
            inversions ^= more
        return net, inversions


# Simulation

def write_bench(folder, top, cycles, seed, clocks, scan_width):
    lines = [
        "// Scan shift bench, written by flow/checks/scan_shift.py",
        "`timescale 1ns/1ps",
        "module scan_bench;",
        "",
    ]
    random_inputs = []
    connections = []
    for port in top.ports:
        direction, span = top.pins[port]
        width = "" if span is None else f"[{span[0]}:{span[1]}] "
        if direction == "input":
            if port in clocks:
                lines.append(f"  logic {width}{port} = '0;")
            elif port in SHIFT_VALUES:
                lines.append(f"  logic {width}{port} = '{SHIFT_VALUES[port]};")
            else:
                lines.append(f"  logic {width}{port};")
                if port != "scan_in":
                    random_inputs.append((port, 1 if span is None else abs(span[0] - span[1]) + 1))
        else:
            lines.append(f"  wire {width}{port};")
        connections.append(f".{port}({port})")
    lines += [
        f"  logic [{scan_width - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer response;",
        f"  integer seed = {seed};",
        "",
        f"  {top.name} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        "  // Shift one bit a period, clocks apart by 1 ns",
        "  initial begin",
        f"    $readmemb(\"{folder / 'stimulus.txt'}\", stimulus);",
        f"    response = $fopen(\"{folder / 'response.txt'}\", \"w\");",
        "    void'($urandom(seed));",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      scan_in = stimulus[cycle];",
    ]
    for port, width in random_inputs:
        words = ", ".join(["$urandom"] * ((width + 31) // 32))
        lines.append(f"      {port} = {{{words}}};")
    lines.append("      #3;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b1;")
        lines.append("      #1;")
    lines.append("      #3;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b0;")
        lines.append("      #1;")
    lines += [
        "      $fdisplay(response, \"%b\", scan_out);",
        "      if (cycle % 5000 == 4999) $display(\"scan bench: cycle %0d\", cycle + 1);",
        f"      #{10 - 6 - 2 * len(clocks)};",
        "    end",
        "    $fclose(response);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path = folder / "scan_bench.sv"
    path.write_text("\n".join(lines) + "\n")
    return path


def write_cells(folder, used, kit_files):
    """Cell sources for the simulator: kit files, flop models, flavour wrappers"""
    kit_text = {path: pathlib.Path(path).read_text() for path in kit_files}
    bodies = {}
    for path, text in kit_text.items():
        for match in re.finditer(r"\bmodule\s+(\w+)\b.*?\bendmodule\b", text, flags=re.S):
            bodies[match.group(1)] = (path, match.group(0))

    # Replace the user-primitive flop of each edge-triggered cell
    # Verilator updates a sequential user primitive at once, so a stage can
    # pass its new value on to the next one at the same clock edge. The rest
    # of the kit's model, its next-state gates included, is kept.
    flop_pattern = re.compile(r"altos_dff_err\s*\([^;]*\);\s*altos_dff\s*\((\w+),\s*\w+,\s*(\w+),\s*(\w+),\s*\w+\);")
    lines = ["// Cell models for the scan bench, written by flow/checks/scan_shift.py", "`timescale 1ns/10ps"]
    replaced = set()
    for cell in sorted(used):
        base = FLAVOUR.sub("_ASAP7_75t_R", cell)
        if base not in bodies:
            continue
        body = bodies[base][1]
        match = flop_pattern.search(body)
        if match:
            state, clock, data = match.groups()
            register = f"reg {state}_reg;\n\talways @(posedge {clock}) {state}_reg <= {data};\n\tassign {state} = {state}_reg;"
            body = body[:match.start()] + register + body[match.end():]
            lines.append(re.sub(rf"\bmodule\s+{base}\b", f"module {cell}", body, count=1))
            replaced.add(base)
        elif cell != base:
            header = re.search(rf"module\s+{base}\s*(?:\(([^)]*)\))?\s*;", body).group(1) or ""
            pins = [pin.strip() for pin in header.split(",") if pin.strip()]
            declarations = re.findall(r"^\s*((?:input|output|inout)\b[^;]*;)", body, flags=re.M)
            lines.append(f"module {cell} ({', '.join(pins)});")
            lines.extend(f"\t{declaration}" for declaration in declarations)
            lines.append(f"\t{base} model ({', '.join(f'.{pin}({pin})' for pin in pins)});")
            lines.append("endmodule")

    # Rename the kit's own copy of a replaced RVT flop
    sources = []
    for path, text in kit_text.items():
        held = [base for base in replaced if bodies[base][0] == path and base in used]
        if not held:
            sources.append(path)
            continue
        for base in held:
            text = re.sub(rf"\bmodule\s+{base}\b", f"module {base}_unused", text)
        copy = folder / pathlib.Path(path).name
        copy.write_text(f"// Copy of {path} with replaced flops renamed, written by flow/checks/scan_shift.py\n" + text)
        sources.append(str(copy))
    path = folder / "cells.v"
    path.write_text("\n".join(lines) + "\n")
    return sources + [str(path)]


def run(command, log_path, timeout):
    with open(log_path, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, log in {log_path}")
        except OSError as error:
            raise CheckError(f"cannot run {command[0]}: {error}")
    if result.returncode != 0:
        tail = pathlib.Path(log_path).read_text().splitlines()[-15:]
        raise CheckError(f"{command[0]} failed ({result.returncode}), log in {log_path}:\n" + "\n".join(tail))


def best_match(inputs, outputs, cycles, centre):
    """Delay and inversion that explain the most output cycles"""
    best = (0, None, None)
    for delay in range(max(1, centre - 64), centre + 65):
        for inversion in (0, 1):
            compared = cycles - delay + 1
            if compared < 64:
                continue
            hits = sum(outputs[cycle] == inputs[cycle - delay + 1] ^ inversion for cycle in range(delay - 1, cycles))
            if hits / compared > best[0]:
                best = (hits / compared, delay, inversion)
    return best


def read_level(netlists, kit_files, macro_files, misses):
    """Modules of the level, its top, and the models it needs"""
    kit_pins = {}
    for path in kit_files:
        kit_pins.update(read_cell_pins(path))
    macro_pins = {}
    for path in macro_files:
        macro_pins.update(read_cell_pins(path))
    modules = {}
    for path in netlists:
        log(f"reading {path}")
        for name, module in parse_netlist(path).items():
            if name in modules:
                raise CheckError(f"module {name} is defined twice")
            modules[name] = module
    instantiated = {cell for module in modules.values() for cell, _, _ in module.raw_instances}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1 or tops[0] not in CHAIN_CLOCKS:
        raise CheckError(f"cannot tell the level from the modules {sorted(modules)}")
    extra_models = {}

    # Take pins from a netlist, a macro, the kit, or tb/models
    def pins_of(cell):
        if cell in modules:
            return modules[cell].pins
        if cell in macro_pins:
            return macro_pins[cell]
        base = FLAVOUR.sub("_ASAP7_75t_R", cell)
        if base in kit_pins:
            return kit_pins[base]
        model = ROOT / "tb/models" / f"{cell}.sv"
        if model.is_file():
            extra_models[cell] = str(model)
            kit_pins.update(read_cell_pins(model))
            return kit_pins[cell]
        return None

    for module in modules.values():
        connect(module, pins_of)
        for net in module.conflicts:
            misses.append((None, f"{module.name}: net {net} has more than one driver"))
    top = modules[tops[0]]
    log(f"level {top.name}: " + ", ".join(
        f"{module.name} {len(module.instances)} cells" for module in modules.values()))
    if extra_models:
        log("models from tb/models: " + ", ".join(sorted(extra_models)))
    cells = instantiated - set(modules) - set(macro_pins) - set(extra_models)
    return modules, top, cells, sorted(extra_models.values())


def check_chains(modules, top, misses):
    """Traced chains, each with its stages in shift order"""
    clocks = CHAIN_CLOCKS[top.name]
    scan_width = len(top.bits("scan_in"))
    if len(top.bits("scan_out")) != scan_width or scan_width != len(clocks):
        raise CheckError(f"{top.name}: expected {len(clocks)} scan inputs and outputs")

    # Trace each chain from scan_out back to scan_in
    tracer = Tracer(modules, top)
    chains = []
    for index in range(scan_width):
        head, tail = f"scan_in[{index}]", f"scan_out[{index}]"
        try:
            stages, inversions, start = tracer.scan_back(top, tail)
        except Broken as error:
            misses.append((index, f"broken, {error}"))
            chains.append(None)
            continue
        if start != head:
            misses.append((index, f"{tail} traces back to {start}, not {head}"))
        chains.append({"stages": stages[::-1], "inversion": inversions % 2,
                       "own": sum(len(path) == 1 for _, path in stages)})

    # Find each stage's clock and scan enable
    on_chain = {}
    for index, chain in enumerate(chains):
        if chain is None:
            continue
        domains = {}
        for owner, path in chain["stages"]:
            on_chain.setdefault((owner, path[-1]), set()).add(index)
            root, inverted = tracer.pin_root(path, "CLK", True)
            domain = root + (" inverted" if inverted else "")
            domains[domain] = domains.get(domain, 0) + 1
            enable, inverted = tracer.pin_root(path, "SE", False)
            if enable != "scan_en" or inverted:
                misses.append((index, f"SE of {display(path)} comes from {enable}{' inverted' if inverted else ''}"))

        # Print the route through the levels
        segments = []
        for owner, path in chain["stages"]:
            place = path[0] if len(path) > 1 else top.name
            if segments and segments[-1][0] == place:
                segments[-1][1] += 1
            else:
                segments.append([place, 1])
        route = " -> ".join(f"{place} {count}" for place, count in segments)
        log(f"chain {index}: {len(chain['stages'])} flops ({chain['own']} in {top.name}), "
            f"{'inverting' if chain['inversion'] else 'non-inverting'}, clock "
            + ", ".join(f"{domain} ({count})" for domain, count in domains.items())
            + f", scan_in[{index}] -> {route} -> scan_out[{index}]"
            + (f", last stage {display(chain['stages'][-1][1])}" if chain["stages"] else ""))

        # Check the clock and the last stage
        if len(domains) > 1:
            misses.append((index, "mixes clock domains " + ", ".join(sorted(domains))))
        elif domains and next(iter(domains)) != clocks[index]:
            misses.append((index, f"runs on {next(iter(domains))}, expected {clocks[index]}"))
        if chain["stages"] and SYNCHRONIZER_FIRST.search(chain["stages"][-1][1][-1]):
            misses.append((index, f"ends on synchronizer first stage {display(chain['stages'][-1][1])}"))

    # Check balance within each domain
    # Whole chains count, the lanes' stages included, since the longest
    # chain sets the shift time at the tester.
    for domain in sorted(set(clocks)):
        members = [chain for index, chain in enumerate(chains) if chain and clocks[index] == domain]
        if len(members) < 2:
            continue
        owns = [chain["own"] for chain in members]
        totals = [len(chain["stages"]) for chain in members]
        log(f"{domain} chains: {min(totals)} to {max(totals)} flops, "
            f"of which {min(owns)} to {max(owns)} in {top.name}")
        if max(totals) - min(totals) > 1:
            misses.append((None, f"{domain} chains of {top.name} are unbalanced, {totals} flops"))

    # Check that every scan flop sits on exactly one chain
    for module in modules.values():
        scan_flops = [name for cell, name, _ in module.instances if kind_of(cell) == "scan"]
        plain_flops = [name.lstrip("\\") for cell, name, _ in module.instances if kind_of(cell) == "flop"]
        missing = [name for name in scan_flops if (module.name, name) not in on_chain]
        shared = [name for name in scan_flops if len(on_chain.get((module.name, name), ())) > 1]
        log(f"{module.name}: {len(scan_flops)} scan flops, {len(plain_flops)} flops without scan"
            + (f" ({', '.join(plain_flops[:6])}{', ...' if len(plain_flops) > 6 else ''})" if plain_flops else ""))
        if missing and all(chains):
            misses.append((None, f"{module.name}: {len(missing)} scan flops on no chain, first {display(missing[:1])}"))
        if shared:
            misses.append((None, f"{module.name}: {len(shared)} scan flops on several chains, first {display(shared[:1])}"))
    return chains


def simulate(folder, top, modules, sources, chains, options):
    """Scan inputs and outputs of every cycle"""
    clocks = CHAIN_CLOCKS[top.name]
    scan_width = len(clocks)

    # Write the stimulus
    # Every compared bit has passed through every stage of its chain.
    cycles = max(len(chain["stages"]) if chain else 0 for chain in chains) + COMPARED_BITS
    generator = random.Random(options.seed)
    inputs = [[generator.getrandbits(1) for _ in range(cycles)] for _ in clocks]
    with open(folder / "stimulus.txt", "w") as stimulus:
        for cycle in range(cycles):
            stimulus.write("".join(str(inputs[index][cycle]) for index in reversed(range(scan_width))) + "\n")
    sources = sources + [str(write_bench(folder, top, cycles, options.seed, sorted(set(clocks)), scan_width))]

    # Build the bench in Verilator
    # Each lane is built once as a hierarchical block, which halves the time
    # of a flat build of the top, and one simulation thread runs these
    # netlists faster than four.
    hierarchy = []
    blocks = sorted(set(modules) - {top.name})
    if blocks:
        settings = folder / "blocks.vlt"
        settings.write_text("`verilator_config\n" + "".join(f'hier_block -module "{name}"\n' for name in blocks))
        hierarchy = ["--hierarchical", str(settings)]
    started = time.time()
    log(f"building the bench in Verilator ({len(sources)} files), log in {folder / 'build.log'}")
    run(["verilator", "--binary", "--timing", "-j", "4", "--threads", "1", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "--timescale", "1ns/1ps",
         "--top-module", "scan_bench", "-Mdir", str(folder / "obj"), "-o", "scan_bench"] + hierarchy + sources,
        folder / "build.log", options.timeout)
    log(f"built in {time.time() - started:.0f} s")

    # Shift the pattern through every chain
    started = time.time()
    log(f"shifting {cycles} cycles, log in {folder / 'simulation.log'}")
    run([str(folder / "obj/scan_bench")], folder / "simulation.log", options.timeout)
    log(f"simulated in {time.time() - started:.0f} s")
    response = (folder / "response.txt").read_text().split()
    if len(response) != cycles or any(len(line) != scan_width or set(line) - {"0", "1"} for line in response):
        raise CheckError(f"response.txt holds {len(response)} lines, expected {cycles} of {scan_width} bits")
    outputs = [[int(line[scan_width - 1 - index]) for line in response] for index in range(scan_width)]
    return inputs, outputs


def main():
    parser = argparse.ArgumentParser(description="Scan shift check of a final netlist")
    parser.add_argument("netlist", help="netlist of the level (dec_lane or ieper_dec)")
    parser.add_argument("--lane", help="lane netlist, needed when the netlist holds dec_lane instances")
    parser.add_argument("--out", required=True, help="build folder for the bench and the simulation")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each of build and simulation")
    options = parser.parse_args()
    started = time.time()
    misses = []

    # Check the inputs
    kit_folder = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    kit_files = sorted(glob.glob(str(kit_folder / "asap7sc7p5t_*.v"))) + [str(kit_folder / "empty.v")]
    macro_files = sorted(glob.glob(str(ROOT / "macros/*.sv")))
    netlists = [options.netlist] + ([options.lane] if options.lane else [])
    for path in netlists + kit_files:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")
    if not macro_files or len(kit_files) < 6:
        raise CheckError(f"cell or macro models missing under {kit_folder} or macros/")
    folder = pathlib.Path(options.out).resolve()
    shutil.rmtree(folder / "obj", ignore_errors=True)
    folder.mkdir(parents=True, exist_ok=True)
    for stale in ("response.txt", "simulation.log", "build.log"):
        (folder / stale).unlink(missing_ok=True)

    # Trace and simulate
    modules, top, cells, extra_models = read_level(netlists, kit_files, macro_files, misses)
    chains = check_chains(modules, top, misses)
    sources = write_cells(folder, cells, kit_files) + extra_models + macro_files + netlists
    inputs, outputs = simulate(folder, top, modules, sources, chains, options)

    # Compare each scan output with the traced chain
    cycles = len(outputs[0])
    for index, chain in enumerate(chains):
        if chain is None:
            tail = set(outputs[index][-COMPARED_BITS:])
            seen = f"held at {tail.pop()}" if len(tail) == 1 else "toggling"
            log(f"chain {index}: not compared, since its trace failed, scan_out[{index}] {seen} at the end")
            continue
        length, inversion = len(chain["stages"]), chain["inversion"]
        errors = [cycle for cycle in range(length - 1, cycles)
                  if outputs[index][cycle] != inputs[index][cycle - length + 1] ^ inversion]
        compared = cycles - length + 1
        if errors:
            score, delay, fit_inversion = best_match(inputs[index], outputs[index], cycles, length)
            fit = (f"best fit {score:.0%} at {delay} stages, {'inverting' if fit_inversion else 'non-inverting'}"
                   if delay else "no fit within 64 stages")
            misses.append((index, f"{len(errors)} of {compared} bits wrong at scan_out[{index}], "
                                  f"first at cycle {errors[0]}, {fit}"))
        else:
            log(f"chain {index}: {compared} bits out after {length} shifts, all as shifted in")

    # Report
    for index, miss in misses:
        log(f"MISS {'' if index is None else f'chain {index}: '}{miss}")
    verdict = "FAIL" if misses else "PASS"
    log(f"{verdict} {top.name}: {len(chains)} chains, {len(misses)} misses, {time.time() - started:.0f} s")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        log(f"FAIL {error}")
        sys.exit(2)
