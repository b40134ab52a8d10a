#!/usr/bin/env python3
import argparse
import glob
import gzip
import json
import os
import re
import sys

MAX_CHAIN = 600
TILES = 8
TILE_CHAINS = 16
TOP_CHAINS = 12
MARKER_HEAD = "1110"
MARKER_TAIL = "0111"
MARKER_LENGTH = 4 + 16 + 4
SPARE_CYCLES = 160

LEVELS = {
    "sw_tile": {"chains": TILE_CHAINS},
    "sw_cluster": {"chains": TILES * TILE_CHAINS + TOP_CHAINS},
}


def fail(message):
    print(f"scan shift: {message}", file=sys.stderr)
    sys.exit(1)


# liberty

def open_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


def flavor_of(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", cell)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}[match.group(1)] if match else None


def group_body(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced liberty group")


def parse_cell(body):
    cell = {"pins": {}, "functions": {}, "ff": None, "special": False}
    if re.search(r"clock_gating_integrated_cell|statetable|\blatch\s*\(", body):
        cell["special"] = True
    pieces = re.split(r"\n\s*(?=(?:pin|bus|ff)\s*\()", body)
    for piece in pieces[1:]:
        head = re.match(r"(pin|bus|ff)\s*\(\s*([^)]*)\)", piece)
        kind, name = head.group(1), head.group(2).strip().strip('"')
        if kind == "ff":
            names = [part.strip() for part in name.split(",")]
            clock = re.search(r'clocked_on\s*:\s*"([^"]+)"', piece)
            state = re.search(r'next_state\s*:\s*"([^"]+)"', piece)
            if re.search(r"\b(clear|preset)\s*:", piece) or not clock or not state:
                cell["special"] = True
                continue
            cell["ff"] = (names[0], names[1] if len(names) > 1 else None, clock.group(1), state.group(1))
            continue
        direction = re.search(r"direction\s*:\s*(\w+)", piece)
        if not direction or direction.group(1) == "internal":
            continue
        cell["pins"][name] = direction.group(1)
        function = re.search(r'\bfunction\s*:\s*"([^"]+)"', piece)
        if function:
            cell["functions"][name] = function.group(1)
    return cell


def read_liberty(directory, wanted):
    cells = {}
    by_flavor = {}
    for cell in wanted:
        flavor = flavor_of(cell)
        if flavor:
            by_flavor.setdefault(flavor, set()).add(cell)
    for flavor, names in sorted(by_flavor.items()):
        paths = sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_*_{flavor}_SS_nldm_*.lib*")))
        paths = [path for path in paths if "FAKE" not in path]
        for path in paths:
            text = open_text(path)
            for name in sorted(names - set(cells)):
                start = text.find(f"cell ({name})")
                if start >= 0:
                    cells[name] = parse_cell(group_body(text, start))
    return cells


def verilog_expression(function):
    expression = function.strip()
    if expression in ("1", "0"):
        return f"1'b{expression}"
    if "'" in expression or re.search(r"\w\s+\w", expression):
        raise ValueError(f"unsupported liberty function {function!r}")
    return expression.replace("!", "~").replace("*", "&").replace("+", "|")


def python_value(function, values):
    expression = function.replace("!", " 1 ^ ").replace("*", " & ").replace("+", " | ")
    return eval(expression, {"__builtins__": {}}, dict(values))


def write_models(cells, path):
    lines = ["`timescale 1ns / 1ps\n"]
    for name in sorted(cells):
        cell = cells[name]
        ports = [f"  {'input ' if direction == 'input' else 'output'} {pin}"
                 for pin, direction in sorted(cell["pins"].items())]
        lines.append(f"module {name} (\n" + ",\n".join(ports) + "\n);")
        if cell["ff"]:
            state, complement, clock, next_state = cell["ff"]
            lines.append(f"  reg {state};")
            lines.append(f"  always @(posedge {clock}) {state} <= {verilog_expression(next_state)};")
            if complement:
                lines.append(f"  wire {complement} = ~{state};")
        for pin, function in sorted(cell["functions"].items()):
            lines.append(f"  assign {pin} = {verilog_expression(function)};")
        lines.append("endmodule\n")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def parse_expression(tokens, position, module):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, module)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        width, value = token.split("'")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], position + 1
    name = clean(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        msb = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            lsb = int(tokens[position + 3])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], position + 5
        return [f"{name}[{msb}]"], position + 3
    return module.bits(name), position


def parse_netlist(path):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    modules = {}
    module = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(clean(tokens[position + 1]))
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            statement = tokens[position + 1:end]
            width = None
            if statement and statement[0] == "[":
                width = (int(statement[1]), int(statement[3]))
                statement = statement[5:]
            for name in statement:
                if name == ",":
                    continue
                name = clean(name)
                if width:
                    module.ranges[name] = width
                if token != "wire":
                    module.ports[name] = token
            position = end + 1
        elif token == "assign":
            left, position = parse_expression(tokens, position + 1, module)
            right, position = parse_expression(tokens, position + 1, module)
            module.assigns.append((left, right))
            position += 1
        else:
            cell = clean(token)
            name = clean(tokens[position + 1])
            position += 2
            if tokens[position] == "#":
                raise ValueError(f"parameterized instance {name} in {path}")
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = clean(tokens[position + 1])
                position += 3
                bits = []
                if tokens[position] != ")":
                    bits, position = parse_expression(tokens, position, module)
                pins[pin] = bits
                position += 1
            module.instances.append((cell, name, pins))
            position += 2
    return modules


def sv_ports(path):
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"\b(input|output)\s+(?:logic\s+|wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", text):
        ports[name] = (direction, (int(msb), int(lsb)) if msb else None)
    return ports


def pin_bits(pin, width):
    if not width:
        return [pin]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]


# chain tracing

class Graph:
    def __init__(self, module, cells, macros):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.union(a, b)
        self.driver = {}
        self.loads = {}
        for name, direction in module.ports.items():
            if direction == "input":
                for bit in module.bits(name):
                    self.driver[self.find(bit)] = ("port", bit, None)
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                for pin_bit, net in zip(self.expand(cell, pin, cells, macros), bits):
                    net = self.find(net)
                    if self.direction(cell, pin_bit, cells, macros) == "output":
                        self.driver[net] = (cell, name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((cell, name, pin_bit))
        self.instance_pins = {name: (cell, pins) for cell, name, pins in module.instances}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    @staticmethod
    def expand(cell, pin, cells, macros):
        if cell in macros and pin in macros[cell]:
            return pin_bits(pin, macros[cell][pin][1])
        return [pin]

    @staticmethod
    def direction(cell, pin_bit, cells, macros):
        pin = pin_bit.split("[")[0]
        if cell in cells:
            return cells[cell]["pins"].get(pin)
        if cell in macros and pin in macros[cell]:
            return macros[cell][pin][0]
        return None

    def net_of(self, instance, pin_bit, cells, macros):
        cell, pins = self.instance_pins[instance]
        pin = pin_bit.split("[")[0]
        bits = self.expand(cell, pin, cells, macros)
        return self.find(pins[pin][bits.index(pin_bit)])


def cell_role(cell):
    if cell["ff"] and "SI" in cell["pins"] and "SE" in cell["pins"]:
        state, complement, clock, next_state = cell["ff"]
        output = [pin for pin, function in cell["functions"].items() if function.strip() in (state, complement)]
        if len(output) != 1:
            return None, 0
        shown = []
        for data in (0, 1):
            stored = python_value(next_state, {"D": 1 - data, "SE": 1, "SI": data, "CLK": 0})
            shown.append(stored if cell["functions"][output[0]].strip() == state else 1 - stored)
        if shown not in ([0, 1], [1, 0]):
            return None, 0
        return ("flop", output[0]), shown[0]
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if not cell["ff"] and not cell["special"] and len(inputs) == 1 and len(outputs) == 1:
        function = cell["functions"].get(outputs[0], "")
        values = [python_value(function, {inputs[0]: value}) for value in (0, 1)]
        if values == [0, 1]:
            return ("buffer", inputs[0]), 0
        if values == [1, 0]:
            return ("buffer", inputs[0]), 1
    return None, 0


def trace(graph, output_bit, cells, macros, segments):
    net = graph.find(output_bit)
    flops = []
    parity = 0
    pieces = []
    for _ in range(1_000_000):
        driver = graph.driver.get(net)
        if driver is None and net.startswith("1'b"):
            return {"broken": f"tied to {net}", "flops": flops, "parity": parity, "pieces": pieces}
        if driver is None:
            return {"broken": f"net {net} has no driver", "flops": flops, "parity": parity, "pieces": pieces}
        cell, name, pin = driver
        if cell == "port":
            return {"start": name, "flops": flops, "parity": parity, "pieces": pieces}
        if cell in segments:
            segment = segments[cell].get(pin)
            if not segment:
                return {"broken": f"reaches {name}.{pin}, which is not a chain end", "flops": flops,
                        "parity": parity, "pieces": pieces}
            pieces.append((name, pin, segment["start"], len(segment["flops"])))
            flops += [f"{name}.{flop}" for flop in segment["flops"]]
            parity ^= segment["parity"]
            net = graph.net_of(name, segment["start"], cells, macros)
            continue
        if cell not in cells:
            return {"broken": f"reaches {cell} {name}.{pin}", "flops": flops, "parity": parity, "pieces": pieces}
        role, inverted = cell_role(cells[cell])
        if role is None:
            return {"broken": f"reaches {cell} {name}.{pin}", "flops": flops, "parity": parity, "pieces": pieces}
        if role[0] == "flop" and pin != role[1]:
            return {"broken": f"reaches {name}.{pin}", "flops": flops, "parity": parity, "pieces": pieces}
        if role[0] == "flop":
            if name in flops:
                return {"broken": f"loops through {name}", "flops": flops, "parity": parity, "pieces": pieces}
            flops.append(name)
            net = graph.net_of(name, "SI", cells, macros)
        else:
            net = graph.net_of(name, role[1], cells, macros)
        parity ^= inverted
    return {"broken": "does not end", "flops": flops, "parity": parity, "pieces": pieces}


def tie_cell(cell):
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    return (bool(outputs) and not cell["ff"] and len(outputs) == len(cell["pins"])
            and all(cell["functions"].get(pin, "").strip() in ("0", "1") for pin in outputs))


def clock_tied(graph, name, cells):
    cell, pins = graph.instance_pins[name]
    clock = cells[cell]["ff"][2].strip("! ")
    if not pins.get(clock):
        return True
    net = graph.find(pins[clock][0])
    if net.startswith("1'b"):
        return True
    driver = graph.driver.get(net)
    return driver is not None and driver[0] in cells and tie_cell(cells[driver[0]])


def spare_flops(graph, flops, prefix, cells):
    # A spare flop keeps its clock tied and stays off the chains until a metal
    # change clocks and stitches it, so only a clocked one is counted.
    return [name for name in flops if prefix and name.startswith(prefix) and clock_tied(graph, name, cells)]


def trace_level(level, netlists, cells, macros, spare_prefix):
    modules = {}
    for path in netlists:
        modules.update(parse_netlist(path))
    if level not in modules:
        fail(f"no module {level} in {' '.join(netlists)}")
    segments = {}
    tile_chains = None
    if level == "sw_cluster":
        if "sw_tile" not in modules:
            fail("the cluster needs the tile's netlist")
        tile = modules["sw_tile"]
        macros["sw_tile"] = {name: (direction, tile.ranges.get(name)) for name, direction in tile.ports.items()}
        tile_graph = Graph(tile, cells, macros)
        tile_chains = [trace(tile_graph, f"scan_out[{index}]", cells, macros, {}) for index in range(TILE_CHAINS)]
        segments["sw_tile"] = {f"scan_out[{index}]": chain for index, chain in enumerate(tile_chains)
                               if "start" in chain}
    module = modules[level]
    graph = Graph(module, cells, macros)
    chains = [trace(graph, f"scan_out[{index}]", cells, macros, segments) for index in range(LEVELS[level]["chains"])]
    scan_cells = {name for name, cell in cells.items() if cell_role(cell)[0] and cell_role(cell)[0][0] == "flop"}
    scan_flops = [name for cell, name, pins in module.instances if cell in scan_cells]
    spares = spare_flops(graph, scan_flops, spare_prefix, cells)
    other_flops = [name for cell, name, pins in module.instances
                   if cell in cells and cells[cell]["ff"] and cell not in scan_cells]
    if level == "sw_cluster":
        tile_scan = [name for cell, name, pins in modules["sw_tile"].instances if cell in scan_cells]
        tile_spares = spare_flops(tile_graph, tile_scan, spare_prefix, cells)
        instances = [name for cell, name, pins in module.instances if cell == "sw_tile"]
        scan_flops += [f"{instance}.{flop}" for instance in instances for flop in tile_scan]
        spares += [f"{instance}.{flop}" for instance in instances for flop in tile_spares]
    left_out = set(spares)
    scan_flops = [name for name in scan_flops if name not in left_out]
    return chains, scan_flops, spares, other_flops


def expected_owner(level, index):
    if level == "sw_cluster" and index < TILES * TILE_CHAINS:
        return f"u_tile{index // TILE_CHAINS}", index % TILE_CHAINS
    return None, index


def judge_structure(level, chains, scan_flops):
    problems = {}
    for index, chain in enumerate(chains):
        notes = []
        if "broken" in chain:
            notes.append(f"broken: {chain['broken']}")
        elif chain["start"] != f"scan_in[{index}]":
            notes.append(f"starts at {chain['start']}")
        owner, local = expected_owner(level, index)
        owners = {piece[0] for piece in chain["pieces"]}
        top_flops = [flop for flop in chain["flops"] if not flop.startswith("u_tile")]
        if level == "sw_cluster":
            if owner is None and owners:
                notes.append(f"crosses into {', '.join(sorted(owners))}")
            if owner is not None:
                if owners - {owner} or (owners and top_flops):
                    notes.append(f"crosses a tile boundary ({', '.join(sorted(owners)) or 'top'})")
                for instance, pin, start, length in chain["pieces"]:
                    if pin != f"scan_out[{local}]" or start != f"scan_in[{local}]":
                        notes.append(f"uses {instance}.{pin} from {start}")
                if top_flops:
                    notes.append(f"holds {len(top_flops)} top flops")
        if len(chain["flops"]) > MAX_CHAIN:
            notes.append(f"{len(chain['flops'])} flops, over {MAX_CHAIN}")
        if not chain["flops"]:
            notes.append("holds no flop")
        if notes:
            problems[index] = notes
    chained = set()
    for chain in chains:
        chained.update(chain["flops"])
    unchained = sorted(set(scan_flops) - chained)
    return problems, unchained


# stimulus and response

def marker(index):
    bits = "".join("01" if (index >> bit) & 1 else "10" for bit in reversed(range(8)))
    return MARKER_HEAD + bits + MARKER_TAIL


def stream(index, cycles):
    head = marker(index)
    return head + "".join("0011"[(position - len(head)) % 4] for position in range(len(head), cycles))


def check_streams(count, cycles):
    # the marker must never line up with a shifted or inverted copy of its
    # own stream, or a chain's length or polarity could be read two ways
    for index in range(count):
        bits = stream(index, cycles)
        for shift in range(1, 2 * MARKER_LENGTH):
            for invert in (0, 1):
                if all((bits[position] != bits[position + shift]) == bool(invert)
                       for position in range(cycles - shift)):
                    raise ValueError(f"stream {index} repeats at shift {shift}")


def decode(response, start):
    window = response[start:start + MARKER_LENGTH]
    if len(window) < MARKER_LENGTH or any(bit not in "01" for bit in window):
        return None
    invert = 1 if window[0] == "0" else 0
    if invert:
        window = "".join("1" if bit == "0" else "0" for bit in window)
    if window[:4] != MARKER_HEAD or window[-4:] != MARKER_TAIL:
        return None
    index = 0
    for position in range(4, 20, 2):
        pair = window[position:position + 2]
        if pair not in ("01", "10"):
            return None
        index = index * 2 + (pair == "01")
    return index, invert


def measure(response, streams):
    cycles = len(response)
    for start in range(cycles - MARKER_LENGTH + 1):
        found = decode(response, start)
        if not found:
            continue
        source, invert = found
        if source >= len(streams):
            continue
        expected = streams[source]
        if all(response[position] == str(int(expected[position - start]) ^ invert)
               for position in range(start, cycles)):
            return {"length": start, "inverted": invert, "source": source}
    unknown = sum(1 for bit in response if bit not in "01")
    return {"length": None, "unknown": unknown}


# commands

def prepare(arguments):
    level = arguments.level
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    for name in ("response.txt", "report.txt", "trace.json"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    netlists = [arguments.netlist] + ([arguments.tile_netlist] if level == "sw_cluster" else [])
    for path in netlists + arguments.model:
        if not path or not os.path.isfile(path):
            fail(f"missing file {path}")

    used = set()
    for path in netlists:
        for module in parse_netlist(path).values():
            used.update(cell for cell, name, pins in module.instances)
    modelled = {}
    for path in arguments.model:
        with open(path) as handle:
            for name in re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M):
                modelled[name] = path
    used -= {"sw_tile"}
    cells = read_liberty(arguments.liberty, used)
    missing = sorted(cell for cell in used if cell not in cells and cell not in modelled)
    if missing:
        fail(f"no model or liberty for {', '.join(missing)}")
    generated = {name: cell for name, cell in cells.items() if name not in modelled}
    special = sorted(name for name, cell in generated.items() if cell["special"])
    if special:
        fail(f"cells need a written model: {', '.join(special)}")
    write_models(generated, os.path.join(work, "cells.v"))

    macros = {}
    for name, path in modelled.items():
        if name in used:
            macros[name] = sv_ports(path)
    chains, scan_flops, spares, other_flops = trace_level(level, netlists, cells, macros, arguments.spare_prefix)
    problems, unchained = judge_structure(level, chains, scan_flops)

    count = LEVELS[level]["chains"]
    longest = max([len(chain["flops"]) for chain in chains] + [MAX_CHAIN])
    cycles = longest + MARKER_LENGTH + SPARE_CYCLES
    check_streams(count, cycles)
    streams = [stream(index, cycles) for index in range(count)]
    with open(os.path.join(work, "stimulus.txt"), "w") as handle:
        for position in range(cycles):
            handle.write("".join(streams[index][position] for index in reversed(range(count))) + "\n")

    with open(os.path.join(work, "files.f"), "w") as handle:
        handle.write(f"+define+SCAN_TOP={level}\n+define+SCAN_CHAINS={count}\n+define+SCAN_CYCLES={cycles}\n")
        for path in [os.path.join(work, "cells.v")] + sorted(set(modelled[name] for name in used if name in modelled)):
            handle.write(os.path.abspath(path) + "\n")
        for path in netlists:
            handle.write(os.path.abspath(path) + "\n")
        handle.write(os.path.abspath(arguments.bench) + "\n")

    trace_record = {
        "level": level,
        "netlists": [os.path.abspath(path) for path in netlists],
        "cycles": cycles,
        "chains": [{"flops": len(chain["flops"]), "parity": chain["parity"], "start": chain.get("start"),
                    "broken": chain.get("broken"), "pieces": chain["pieces"], "members": chain["flops"]}
                   for chain in chains],
        "problems": {str(index): notes for index, notes in problems.items()},
        "scan_flops": len(scan_flops),
        "spare_flops": len(spares),
        "spares": spares,
        "unchained": unchained[:50],
        "unchained_count": len(unchained),
        "other_flops": other_flops,
    }
    with open(os.path.join(work, "trace.json"), "w") as handle:
        json.dump(trace_record, handle, indent=1)
    print(f"{level}: {len(used)} cell types, {len(scan_flops)} scan flops, {len(spares)} spare flops left out, "
          f"{count} chains, {cycles} shift cycles")


def check(arguments):
    work = os.path.abspath(arguments.work)
    with open(os.path.join(work, "trace.json")) as handle:
        record = json.load(handle)
    level = record["level"]
    count = LEVELS[level]["chains"]
    cycles = record["cycles"]
    response_path = os.path.join(work, "response.txt")
    if not os.path.isfile(response_path):
        fail(f"no response in {response_path}; the simulation did not run")
    with open(response_path) as handle:
        lines = handle.read().split()
    if not lines or lines[-1] != "done":
        fail("the simulation did not finish its shift")
    lines = lines[:-1]
    if len(lines) != cycles or any(len(line) != count for line in lines):
        fail(f"response holds {len(lines)} lines, expected {cycles} of {count} bits")
    streams = [stream(index, cycles) for index in range(count)]

    failures = 0
    rows = []
    groups = {}
    for index in range(count):
        response = "".join(line[count - 1 - index].lower() for line in lines)
        traced = record["chains"][index]
        result = measure(response, streams)
        notes = list(record["problems"].get(str(index), []))
        if result["length"] is None:
            notes.append(f"no pattern at scan_out, {result['unknown']} unknown cycles")
        else:
            if result["source"] != index:
                notes.append(f"carries scan_in[{result['source']}]")
            if result["length"] != traced["flops"]:
                notes.append(f"shifts in {result['length']} cycles, netlist has {traced['flops']} flops")
            if result["inverted"] != traced["parity"]:
                notes.append("polarity differs from the netlist's inversions")
            if result["length"] > MAX_CHAIN:
                notes.append(f"over {MAX_CHAIN} flops")
        owner, local = expected_owner(level, index)
        place = f"{owner} chain {local}" if owner else ("top" if level == "sw_cluster" else "tile")
        length = "-" if result["length"] is None else str(result["length"])
        polarity = "-" if result["length"] is None else ("inverted" if result["inverted"] else "true")
        verdict = "FAIL" if notes else "ok"
        failures += bool(notes)
        rows.append((verdict, f"{index:>5}  {place:<18} {length:>6}  {polarity:<8}  {verdict:<4}  {'; '.join(notes)}"))
        group = groups.setdefault(owner or place, {"chains": 0, "lengths": {}, "failures": 0})
        group["chains"] += 1
        group["lengths"][length] = group["lengths"].get(length, 0) + 1
        group["failures"] += bool(notes)

    heading = f"{'chain':>5}  {'owner':<18} {'length':>6}  {'polarity':<8}  verdict"
    lengths = [entry["flops"] for entry in record["chains"]]
    summary = [f"{count} chains, {sum(lengths)} flops in chains, longest {max(lengths)}, shortest {min(lengths)}, "
               f"{record['scan_flops']} scan flops in the netlist, {record['spare_flops']} spare flops left out"]
    failed_chains = failures
    if record["unchained_count"]:
        failures += 1
        summary.append(f"FAIL: {record['unchained_count']} scan flops are on no chain, such as "
                       f"{', '.join(record['unchained'][:5])}")
    if record["other_flops"]:
        summary.append(f"flops without scan: {', '.join(record['other_flops'])}")
    summary.append(f"SCAN SHIFT {'FAIL' if failures else 'PASS'}: {level}, {count - failed_chains} of {count} chains pass")

    with open(os.path.join(work, "report.txt"), "w") as handle:
        handle.write("\n".join([f"scan shift of {level} ({', '.join(record['netlists'])})", heading]
                                + [row for verdict, row in rows] + summary) + "\n")

    print(f"scan shift of {level} ({', '.join(record['netlists'])})")
    print(f"{'owner':<10} {'chains':>6}  {'lengths (count)':<32} failed")
    for owner, group in groups.items():
        spread = ", ".join(f"{length} ({number})" for length, number in sorted(group["lengths"].items()))
        print(f"{owner:<10} {group['chains']:>6}  {spread:<32} {group['failures']}")
    failed_rows = [row for verdict, row in rows if verdict == "FAIL"]
    if failed_rows:
        print(heading)
        print("\n".join(failed_rows))
    print("\n".join(summary))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--level", choices=sorted(LEVELS), required=True)
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--tile-netlist")
    setup.add_argument("--work", required=True)
    setup.add_argument("--liberty", default=os.path.join(
        os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lib", "NLDM"))
    setup.add_argument("--model", action="append", default=[])
    setup.add_argument("--bench", default="tb/scan/scan_shift_tb.sv")
    setup.add_argument("--spare-prefix", default="spare_")
    verdict = commands.add_parser("check")
    verdict.add_argument("--work", required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
