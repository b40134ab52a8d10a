#!/usr/bin/env python3
"""Find a metal-only patch that turns a base netlist with spare cells into a new netlist."""

import argparse
import fnmatch
import glob
import gzip
import json
import math
import os
import re
import subprocess
import sys
from itertools import combinations

import numpy

ABC = os.environ.get("ABC_EXE", "yosys-abc")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


class PatchError(Exception):
    pass


# liberty functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[()!'^*&+|])")


def parse_function(text):
    words = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise PatchError(f"cannot read function '{text}'")
        words.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    cursor = [0]

    def peek():
        return words[cursor[0]] if cursor[0] < len(words) else None

    def take():
        cursor[0] += 1
        return words[cursor[0] - 1]

    def primary():
        word = take()
        if word == "(":
            node = disjunction()
            if take() != ")":
                raise PatchError(f"unbalanced function '{text}'")
        elif word == "!":
            node = ("not", primary())
        elif word in ("0", "1"):
            node = ("const", int(word))
        elif word and (word[0].isalpha() or word[0] == "_"):
            node = ("var", word)
        else:
            raise PatchError(f"cannot read function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() is not None and peek() not in (")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if cursor[0] != len(words):
        raise PatchError(f"cannot read function '{text}'")
    return tree


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            variables(child, found)
    return found


def substitute(tree, values):
    kind = tree[0]
    if kind == "var":
        return values.get(tree[1], tree)
    if kind == "const":
        return tree
    return (kind,) + tuple(substitute(child, values) for child in tree[1:])


def python_text(tree):
    kind = tree[0]
    if kind == "var":
        return f"v[{tree[1]!r}]"
    if kind == "const":
        return "ONES" if tree[1] else "ZERO"
    if kind == "not":
        return f"(~{python_text(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_text(tree[1])} {operator} {python_text(tree[2])})"


def truth(tree, names):
    rows = []
    for row in range(1 << len(names)):
        values = {name: ("const", (row >> index) & 1) for index, name in enumerate(names)}
        rows.append(evaluate_constant(substitute(tree, values)))
    return tuple(rows)


def evaluate_constant(tree):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        raise PatchError(f"free variable {tree[1]}")
    if kind == "not":
        return 1 - evaluate_constant(tree[1])
    first, second = evaluate_constant(tree[1]), evaluate_constant(tree[2])
    return {"and": first & second, "or": first | second, "xor": first ^ second}[kind]


# liberty

class Master:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.state_bar = None
        self.next_state = None
        self.clock = None
        self.sequential_other = False
        self.buses = {}

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    @property
    def is_register(self):
        return self.next_state is not None

    @property
    def is_box(self):
        return not self.functions and not self.is_register


GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?(.*?)"?\s*;')


def liberty_files(paths):
    files = []
    for path in paths:
        if os.path.isdir(path):
            found = sorted(glob.glob(os.path.join(path, "*.lib")) + glob.glob(os.path.join(path, "*.lib.gz")))
            names = {os.path.basename(name) for name in found}
            for name in found:
                base = os.path.basename(name)
                slow = re.sub(r"_(FF|TT)_", "_SS_", base)
                if slow != base and slow in names:
                    continue
                files.append(name)
        elif os.path.isfile(path):
            files.append(path)
        else:
            raise PatchError(f"no Liberty at {path}")
    return files


def read_liberty(paths):
    masters = {}
    for path in liberty_files(paths):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        types = {}
        stack = []
        master = None
        for line in text.splitlines():
            if "{" in line:
                match = GROUP.match(line)
                kind, name = (match.group(1), match.group(2).strip()) if match else ("", "")
                stack.append((kind, name, {}))
                if kind == "cell":
                    master = Master(name)
                    masters[name] = master
                elif kind in ("latch", "statetable") and master is not None:
                    master.sequential_other = True
                elif kind == "ff" and master is not None:
                    names = [word.strip() for word in name.split(",")]
                    master.state, master.state_bar = names[0], names[1] if len(names) > 1 else None
                closes = line.count("}")
            elif ":" in line and stack:
                match = ATTRIBUTE.match(line)
                if match:
                    stack[-1][2][match.group(1)] = match.group(2)
                closes = line.count("}")
            else:
                closes = line.count("}")
            for _ in range(closes):
                kind, name, attributes = stack.pop()
                parent = stack[-1][0] if stack else ""
                if kind == "type":
                    if "bit_from" in attributes:
                        types[name] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
                elif kind == "pin" and master is not None and parent in ("cell", "bus"):
                    direction = attributes.get("direction")
                    if direction is None and parent == "bus":
                        direction = stack[-1][2].get("direction")
                    if direction:
                        master.directions[name] = direction
                    if "function" in attributes and direction == "output":
                        master.functions[name] = parse_function(attributes["function"])
                elif kind == "bus" and master is not None:
                    bus_type = attributes.get("bus_type")
                    if bus_type in types:
                        first, last = types[bus_type]
                        master.buses[name] = (first, last)
                        for bit in range(min(first, last), max(first, last) + 1):
                            master.directions.setdefault(f"{name}[{bit}]", attributes.get("direction", "input"))
                elif kind == "ff" and master is not None:
                    master.next_state = parse_function(attributes["next_state"])
                    master.clock = attributes.get("clocked_on")
                elif kind == "cell":
                    master = None
    return masters


# verilog

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[(){}\[\]:;,.#=]")


def verilog_constant(word):
    match = re.match(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", word)
    width = int(match.group(1)) if match.group(1) else 32
    digits = match.group(3).replace("_", "").lower()
    base = match.group(2).lower()
    if any(letter in digits for letter in "xz?"):
        raise PatchError(f"unknown constant {word}")
    value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]


class Netlist:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.wires = {}
        self.instances = {}
        self.masters = {}
        self.assigns = []

    def nets(self):
        found = set(self.directions)
        for pins in self.instances.values():
            found.update(pins.values())
        for left, right in self.assigns:
            found.update((left, right))
        return found


def read_verilog(path, masters, top=None):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    words = VERILOG_TOKEN.findall(text)
    modules = []
    position = 0
    while position < len(words):
        if words[position] == "module":
            end = words.index("endmodule", position)
            modules.append((words[position + 1], position, end))
            position = end
        position += 1
    chosen = [module for module in modules if top is None or module[0] == top]
    if not chosen:
        raise PatchError(f"no module {top} in {path}")
    name, first, last = chosen[-1]
    return parse_module(words[first:last], name, masters, path)


def plain(word):
    return word[1:] if word.startswith("\\") else word


def parse_module(words, name, masters, path):
    netlist = Netlist(name)
    position = words.index(";") + 1

    def expression(index):
        bits = []
        if words[index] == "{":
            index += 1
            while words[index] != "}":
                part, index = expression(index)
                bits.extend(part)
                if words[index] == ",":
                    index += 1
            return bits, index + 1
        word = words[index]
        if "'" in word:
            return verilog_constant(word), index + 1
        base = plain(word)
        index += 1
        if index < len(words) and words[index] == "[":
            high = int(words[index + 1])
            if words[index + 2] == ":":
                low = int(words[index + 3])
                index += 5
                step = -1 if high >= low else 1
                return [f"{base}[{bit}]" for bit in range(high, low + step, step)], index
            return [f"{base}[{high}]"], index + 3
        declared = netlist.ranges.get(base) or netlist.wires.get(base)
        if declared:
            high, low = declared
            step = -1 if high >= low else 1
            return [f"{base}[{bit}]" for bit in range(high, low + step, step)], index
        return [base], index

    while position < len(words):
        word = words[position]
        if word in ("input", "output", "inout", "wire"):
            position += 1
            bounds = None
            if words[position] == "[":
                bounds = (int(words[position + 1]), int(words[position + 3]))
                position += 5
            while words[position] != ";":
                if words[position] != ",":
                    base = plain(words[position])
                    if word == "wire":
                        if bounds:
                            netlist.wires[base] = bounds
                    else:
                        if bounds:
                            netlist.ranges[base] = bounds
                            high, low = bounds
                            step = -1 if high >= low else 1
                            bits = [f"{base}[{bit}]" for bit in range(high, low + step, step)]
                        else:
                            bits = [base]
                        for bit in bits:
                            netlist.ports.append(bit)
                            netlist.directions[bit] = word
                position += 1
            position += 1
        elif word == "assign":
            left, position = expression(position + 1)
            right, position = expression(position + 1)
            if len(left) != len(right):
                raise PatchError(f"{path}: assign of unequal widths")
            netlist.assigns.extend(zip(left, right))
            position += 1
        elif word == ";":
            position += 1
        else:
            master_name = plain(word)
            position += 1
            if words[position] == "#":
                depth = 0
                position += 1
                while True:
                    if words[position] == "(":
                        depth += 1
                    elif words[position] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    position += 1
                position += 1
            instance = plain(words[position])
            position += 2
            master = masters.get(master_name)
            pins = {}
            while words[position] != ")":
                if words[position] == ".":
                    pin = plain(words[position + 1])
                    position += 3
                    if words[position] == ")":
                        bits = []
                    else:
                        bits, position = expression(position)
                    position += 1
                    if len(bits) == 1 and (master is None or pin not in master.buses):
                        pins[pin] = bits[0]
                    elif bits:
                        if master is not None and pin in master.buses:
                            high, low = master.buses[pin]
                        else:
                            high, low = len(bits) - 1, 0
                        step = -1 if high >= low else 1
                        indices = list(range(high, low + step, step))
                        if len(indices) != len(bits):
                            raise PatchError(f"{path}: {instance}.{pin} has {len(bits)} bits, its bus {len(indices)}")
                        for bit, net in zip(indices, bits):
                            pins[f"{pin}[{bit}]"] = net
                elif words[position] == ",":
                    position += 1
                else:
                    raise PatchError(f"{path}: ordered connections of {instance} are not read")
            position += 2
            netlist.instances[instance] = pins
            netlist.masters[instance] = master_name
    return netlist


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


def write_verilog(netlist, path):
    ports = []
    for bit in netlist.ports:
        base = bit.split("[")[0] if bit.split("[")[0] in netlist.ranges else bit
        if base not in ports:
            ports.append(base)

    def reference(net):
        if net.startswith("1'b"):
            return net
        base = net.split("[")[0]
        if base in netlist.ranges and net != base:
            return f"{base}[{net[len(base) + 1:-1]}]"
        return escaped(net)

    lines = [f"module {escaped(netlist.name)} ({', '.join(escaped(port) for port in ports)});"]
    for port in ports:
        direction = netlist.directions[port] if port in netlist.directions else \
            netlist.directions[next(bit for bit in netlist.ports if bit.startswith(port + "["))]
        if port in netlist.ranges:
            high, low = netlist.ranges[port]
            lines.append(f"  {direction} [{high}:{low}] {port};")
        else:
            lines.append(f"  {direction} {escaped(port)};")
    port_bits = set(netlist.ports)
    for net in sorted(netlist.nets()):
        if net not in port_bits and not net.startswith("1'b"):
            lines.append(f"  wire {escaped(net)};")
    for left, right in netlist.assigns:
        lines.append(f"  assign {reference(left)} = {reference(right)};")
    for instance in sorted(netlist.instances):
        groups = {}
        for pin, net in netlist.instances[instance].items():
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if match:
                groups.setdefault(match.group(1), {})[int(match.group(2))] = net
            else:
                groups[pin] = net
        connections = []
        for pin, net in sorted(groups.items()):
            if isinstance(net, dict):
                bits = [reference(net[bit]) for bit in sorted(net, reverse=True)]
                connections.append(f".{pin}({{{', '.join(bits)}}})")
            else:
                connections.append(f".{escaped(pin)}({reference(net)})")
        connections = ", ".join(connections)
        lines.append(f"  {escaped(netlist.masters[instance])} {escaped(instance)} ({connections});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# functional view of a netlist: registers cut into state and next state

def register_name(instance):
    return SUFFIX.sub("", instance)


class Model:
    def __init__(self, netlist, masters, constants, renames=None, ignored_ports=(), tag=""):
        self.netlist = netlist
        self.masters = masters
        self.nodes = {}
        self.sources = {}
        self.constant = {}
        self.registers = {}
        self.endpoints = {}
        self.driver = {}
        self.loads = {}
        renames = renames or {}
        for port in netlist.ports:
            direction = netlist.directions[port]
            if direction == "input":
                self.driver[port] = ("port", port)
                if port in constants:
                    self.constant[port] = constants[port]
                else:
                    self.sources[port] = f"in:{port}"
            elif direction == "output":
                self.loads.setdefault(port, []).append(("port", port))
                if not any(fnmatch.fnmatchcase(port, pattern) for pattern in ignored_ports):
                    self.endpoints[f"out:{port}"] = (("var", "Y"), {"Y": port})
            else:
                raise PatchError(f"inout port {port} is not handled")
        for instance, pins in netlist.instances.items():
            master = masters.get(netlist.masters[instance])
            if master is None:
                if pins:
                    raise PatchError(f"no Liberty for {netlist.masters[instance]} ({instance})")
                continue
            if master.sequential_other:
                raise PatchError(f"{instance}: latches and state tables are not handled")
            for pin, net in pins.items():
                direction = master.directions.get(pin)
                if direction is None:
                    raise PatchError(f"{instance}: {master.name} has no pin {pin}")
                if direction == "output":
                    if net in self.driver:
                        raise PatchError(f"net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
            if master.is_register:
                key = renames.get(instance, f"reg:{register_name(instance)}")
                if key in self.registers:
                    raise PatchError(f"two registers are named {key}")
                self.registers[key] = instance
                state = "@" + key
                self.sources[state] = key
                for pin in master.outputs:
                    if pin in pins:
                        tree = master.functions[pin]
                        if master.state_bar:
                            tree = substitute(tree, {master.state_bar: ("not", ("var", master.state))})
                        self.nodes[pins[pin]] = (tree, {master.state: state})
                inputs = {pin: pins.get(pin, "1'b0") for pin in variables(master.next_state)}
                self.endpoints[key] = (master.next_state, inputs)
            elif master.is_box:
                for pin, net in pins.items():
                    if master.directions[pin] == "output":
                        self.sources[net] = f"box:{instance}/{pin}"
                    else:
                        self.endpoints[f"box:{instance}/{pin}"] = (("var", "Y"), {"Y": net})
            else:
                for pin, tree in master.functions.items():
                    if pin in pins:
                        inputs = {name: pins.get(name) for name in variables(tree)}
                        missing = [name for name, net in inputs.items() if net is None]
                        if missing:
                            raise PatchError(f"{instance}: input {missing[0]} is open")
                        self.nodes[pins[pin]] = (tree, inputs)
        for left, right in netlist.assigns:
            if left in self.driver:
                raise PatchError(f"net {left} has two drivers")
            self.driver[left] = ("assign", right)
            self.loads.setdefault(right, []).append(("assign", left))
            self.nodes[left] = (("var", "A"), {"A": right})
        for net in ("1'b0", "1'b1"):
            self.constant[net] = int(net[-1])
        used = set()
        for tree, inputs in list(self.nodes.values()) + list(self.endpoints.values()):
            used.update(inputs.values())
        for net in used:
            if net not in self.nodes and net not in self.sources and net not in self.constant:
                self.sources[net] = f"open:{tag}:{net}"
        self.order = self.topological()

    def topological(self):
        order = []
        state = {}
        for start in self.nodes:
            if start in state:
                continue
            stack = [(start, iter(self.nodes[start][1].values()))]
            state[start] = 1
            while stack:
                net, children = stack[-1]
                for child in children:
                    if child in self.nodes:
                        if state.get(child) == 1:
                            raise PatchError(f"combinational loop through {child}")
                        if child not in state:
                            state[child] = 1
                            stack.append((child, iter(self.nodes[child][1].values())))
                            break
                else:
                    stack.pop()
                    state[net] = 2
                    order.append(net)
        return order

    def cone(self, nets, stop=()):
        seen = set()
        stack = [net for net in nets]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.nodes and net not in stop:
                stack.extend(self.nodes[net][1].values())
        return seen


# bit-parallel random simulation

class Simulator:
    def __init__(self, words, seed):
        self.words = words
        self.generator = numpy.random.default_rng(seed)
        self.inputs = {}
        self.zero = numpy.zeros(words, dtype=numpy.uint64)
        self.ones = ~self.zero
        self.compiled = {}

    def source(self, key):
        if key not in self.inputs:
            draws = self.generator.integers(0, 2 ** 64, (3, self.words), dtype=numpy.uint64, endpoint=False)
            first, second, third = draws
            biased = numpy.stack([first, first & second, first | second, first & second & third,
                                  first | second | third])
            # Each block of eight words gets its own bias per input, so that decodes of many
            # bits (about one in 30,000 under uniform patterns) are still seen as non-constant.
            choice = self.generator.integers(0, 5, (self.words + 7) // 8).repeat(8)[:self.words]
            choice[: self.words // 4] = 0
            self.inputs[key] = biased[choice, numpy.arange(self.words)]
        return self.inputs[key]

    def function(self, tree):
        text = python_text(tree)
        if text not in self.compiled:
            self.compiled[text] = eval(f"lambda v, ZERO, ONES: {text}")
        return self.compiled[text]

    def run(self, model, forced=None):
        values = {}
        for net, key in model.sources.items():
            values[net] = self.source(key)
        for net, value in model.constant.items():
            values[net] = self.ones if value else self.zero
        for net, value in (forced or {}).items():
            values[net] = value
        for net in model.order:
            if forced and net in forced:
                continue
            tree, inputs = model.nodes[net]
            values[net] = self.function(tree)({name: values[source] for name, source in inputs.items()},
                                              self.zero, self.ones)
        return values

    def endpoint(self, model, values, key, tree=None):
        default, inputs = model.endpoints[key]
        return self.function(tree or default)({name: values[net] for name, net in inputs.items()},
                                              self.zero, self.ones)


# combinational netlists for ABC, registers cut into inputs and outputs

class Blif:
    def __init__(self, name):
        self.name = name
        self.lines = []
        self.count = 0
        self.written = {}

    def fresh(self):
        self.count += 1
        return f"t{self.count}"

    def tree(self, tree, names):
        kind = tree[0]
        if kind == "var":
            return names[tree[1]]
        if kind == "const":
            name = f"k{tree[1]}"
            if name not in self.written:
                self.written[name] = True
                self.lines.append(f".names {name}" + ("\n1" if tree[1] else ""))
            return name
        children = [self.tree(child, names) for child in tree[1:]]
        out = self.fresh()
        cover = {"not": ["0 1"], "and": ["11 1"], "or": ["1- 1", "-1 1"], "xor": ["10 1", "01 1"]}[kind]
        self.lines.append(f".names {' '.join(children)} {out}\n" + "\n".join(cover))
        return out

    def net(self, model, net, identifiers, prefix=""):
        key = prefix + net
        if key in self.written:
            return self.written[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if prefix + current in self.written:
                stack.pop()
                continue
            if current in identifiers.get("forced", {}):
                self.written[prefix + current] = self.tree(("const", identifiers["forced"][current]), {})
                stack.pop()
                continue
            if current in identifiers.get("cuts", {}):
                self.written[prefix + current] = identifiers["cuts"][current]
                stack.pop()
                continue
            if current in model.constant:
                self.written[prefix + current] = self.tree(("const", model.constant[current]), {})
                stack.pop()
                continue
            if current in model.sources:
                self.written[prefix + current] = identifiers["inputs"][model.sources[current]]
                stack.pop()
                continue
            tree, inputs = model.nodes[current]
            pending = [source for source in inputs.values() if prefix + source not in self.written]
            if pending:
                stack.extend(pending)
                continue
            names = {name: self.written[prefix + source] for name, source in inputs.items()}
            self.written[prefix + current] = self.tree(tree, names)
            stack.pop()
        return self.written[key]

    def output(self, name, source, invert=False):
        self.lines.append(f".names {source} {name}\n{'0' if invert else '1'} 1")

    def save(self, path, inputs, outputs):
        with open(path, "w") as handle:
            handle.write(f".model {self.name}\n.inputs {' '.join(inputs)}\n.outputs {' '.join(outputs)}\n")
            handle.write("\n".join(self.lines) + "\n.end\n")


def run_abc(script, log):
    result = subprocess.run([ABC, "-c", script], capture_output=True, text=True)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise PatchError(f"ABC failed, see {log}")
    return result.stdout


def abc_cec(first, second, log, seconds):
    output = run_abc(f"cec -T {seconds} -C 1000000 {first} {second}", log)
    if "Networks are equivalent" in output:
        return "equal", [], {}
    if "NOT EQUIVALENT" in output:
        failing = []
        match = re.search(r"Verification failed for at least \d+ outputs:\s*(.*)", output)
        if match:
            failing = match.group(1).split()
        pattern = {}
        match = re.search(r"INPUT:(.*?)\.\s+OUTPUT:", output, flags=re.S)
        if match:
            for name, value in re.findall(r"(\w+) = 1'h([01])", match.group(1)):
                pattern[name] = int(value)
        return "differ", failing, pattern
    return "undecided", [], {}


# placement

class Layout:
    def __init__(self, def_path, lef_paths):
        sizes = {}
        for path in lef_paths:
            for lef in sorted(glob.glob(os.path.join(path, "*.lef"))) if os.path.isdir(path) else [path]:
                with open(lef) as handle:
                    macro = None
                    for line in handle:
                        words = line.split()
                        if words[:1] == ["MACRO"]:
                            macro = words[1]
                        elif words[:1] == ["SIZE"] and macro:
                            sizes[macro] = (float(words[1]), float(words[3]))
        self.cells = {}
        self.ports = {}
        self.masters = {}
        units = 1000.0
        section = None
        pending = ""
        with open(def_path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                    pending = ""
                elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS"):
                    section = None
                    if words[1] == "PINS":
                        break
                elif section:
                    pending += " " + line.strip()
                    if not pending.rstrip().endswith(";"):
                        continue
                    statement, pending = pending, ""
                    match = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
                    parts = statement.split()
                    if parts[0] != "-" or not match:
                        continue
                    name = parts[1].replace("\\", "")
                    x, y = int(match.group(1)) / units, int(match.group(2)) / units
                    if section == "COMPONENTS":
                        master = parts[2]
                        width, height = sizes.get(master, (0.0, 0.0))
                        if match.group(3) in ("E", "W", "FE", "FW"):
                            width, height = height, width
                        self.cells[name] = (x + width / 2, y + height / 2)
                        self.masters[name] = master
                    else:
                        self.ports[name] = (x, y)

    def point(self, owner):
        kind, name = owner
        if kind == "port":
            return self.ports.get(name)
        return self.cells.get(name)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# spare cells

KINDS = {
    "INV": "!A",
    "BUF": "A",
    "NAND2": "!(A*B)",
    "NOR2": "!(A+B)",
    "AO22": "(A1*A2)+(B1*B2)",
    "OA22": "(A1+A2)*(B1+B2)",
}

# mapped gate: (genlib function, delay, realizations as (kind, spare pin -> gate pin or constant))
GATES = {
    "INV": ("!A", 1.0, [("INV", {"A": "A"})]),
    "BUF": ("A", 1.0, [("BUF", {"A": "A"})]),
    "NAND2": ("!(A*B)", 1.0, [("NAND2", {"A": "A", "B": "B"})]),
    "NOR2": ("!(A+B)", 1.0, [("NOR2", {"A": "A", "B": "B"})]),
    "AO22": ("A1*A2+B1*B2", 1.5, [("AO22", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"})]),
    "OA22": ("(A1+A2)*(B1+B2)", 1.5, [("OA22", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"})]),
    "AND2": ("A*B", 1.5, [("AO22", {"A1": "A", "A2": "B", "B1": 0, "B2": 0}),
                          ("OA22", {"A1": "A", "A2": 0, "B1": "B", "B2": 0})]),
    "OR2": ("A+B", 1.5, [("OA22", {"A1": "A", "A2": "B", "B1": 1, "B2": 1}),
                         ("AO22", {"A1": "A", "A2": 1, "B1": "B", "B2": 1})]),
    "AO21": ("A1*A2+B", 1.5, [("AO22", {"A1": "A1", "A2": "A2", "B1": "B", "B2": 1})]),
    "OA21": ("(A1+A2)*B", 1.5, [("OA22", {"A1": "A1", "A2": "A2", "B1": "B", "B2": 0})]),
}
BASE_COST = {"INV": 1.0, "BUF": 1.0, "NAND2": 1.0, "NOR2": 1.0, "AO22": 1.3, "OA22": 1.3,
             "AND2": 1.3, "OR2": 1.3, "AO21": 1.3, "OA21": 1.3}


def known(value, default=0):
    return default if value is None else value


# one gate after a late input: (gate, its pins, function of the late input and the sides, sides from
# the cofactors of the late input at 0 and at 1), fastest first
LATE_FORMS = [
    ("NAND2", {"A": "late", "B": 0}, lambda late, sides: 1 - (late & sides[0]),
     lambda low, high: [1 - known(high, 1)]),
    ("NOR2", {"A": "late", "B": 0}, lambda late, sides: 1 - (late | sides[0]),
     lambda low, high: [1 - known(low, 1)]),
    ("AND2", {"A": "late", "B": 0}, lambda late, sides: late & sides[0],
     lambda low, high: [known(high)]),
    ("OR2", {"A": "late", "B": 0}, lambda late, sides: late | sides[0],
     lambda low, high: [known(low)]),
    ("AO21", {"A1": "late", "A2": 0, "B": 1}, lambda late, sides: (late & sides[0]) | sides[1],
     lambda low, high: [known(high), known(low)]),
    ("OA21", {"A1": "late", "A2": 0, "B": 1}, lambda late, sides: (late | sides[0]) & sides[1],
     lambda low, high: [known(low), known(high, known(low))]),
]


def late_form(table, size):
    for gate, pins, function, rule in LATE_FORMS:
        sides = [rule(table[2 * row], table[2 * row + 1]) for row in range(1 << size)]
        full = tuple(function(row & 1, sides[row >> 1]) for row in range(2 << size))
        if all(value is None or value == result for value, result in zip(table, full)):
            count = len(sides[0])
            return gate, pins, [tuple(side[index] for side in sides) for index in range(count)], full
    return None


def classify(master):
    if master.is_register:
        if sorted(master.inputs) != ["CLK", "D", "SE", "SI"] or len(master.outputs) != 1:
            return None
        output = master.outputs[0]
        if master.functions[output] != ("var", master.state):
            return None
        functional = substitute(master.next_state, {"SE": ("const", 0), "SI": ("const", 0)})
        if truth(functional, ["D"]) != (1, 0) and truth(functional, ["D"]) != (0, 1):
            return None
        return "FLOP"
    if master.is_box or len(master.functions) != 1:
        return None
    output, tree = next(iter(master.functions.items()))
    if not master.inputs:
        return {("const", 1): "TIEHI", ("const", 0): "TIELO"}.get(tree)
    names = sorted(master.inputs)
    for kind, text in KINDS.items():
        canonical = parse_function(text)
        if sorted(variables(canonical)) == names and truth(canonical, names) == truth(tree, names):
            return kind
    return None


class Spares:
    def __init__(self, netlist, model, masters, layout, prefix):
        self.kind = {}
        self.free = {}
        self.ties = {}
        self.output = {}
        for instance, master_name in netlist.masters.items():
            if not instance.startswith(prefix):
                continue
            master = masters.get(master_name)
            kind = classify(master) if master else None
            if kind is None:
                continue
            if layout.point(("cell", instance)) is None:
                raise PatchError(f"spare {instance} has no placement in the DEF")
            pins = netlist.instances[instance]
            output = master.outputs[0]
            self.output[instance] = output
            net = pins.get(output)
            if kind in ("TIEHI", "TIELO") and net is not None:
                self.ties[net] = (int(kind == "TIEHI"), instance)
                continue
            self.kind[instance] = kind
            loads = [load for load in model.loads.get(net, []) if load[0] != "port"] if net else []
            ported = net is not None and any(load[0] == "port" for load in model.loads.get(net, []))
            self.free[instance] = not loads and not ported

    def available(self):
        counts = {}
        for instance, kind in self.kind.items():
            if self.free[instance]:
                counts[kind] = counts.get(kind, 0) + 1
        return counts


# endpoint comparison

class Namer:
    def __init__(self):
        self.names = {}
        self.keys = {}

    def __call__(self, key):
        if key not in self.names:
            self.names[key] = f"i{len(self.names)}"
            self.keys[self.names[key]] = key
        return self.names[key]

    def key(self, name):
        return self.keys.get(name)


def input_list(namer, models):
    keys = set()
    for model in models:
        keys.update(model.sources.values())
    for key in sorted(keys):
        namer(key)
    return {key: namer(key) for key in keys}, [namer(key) for key in sorted(keys)]


def write_side(path, model, outputs, inputs_by_key, input_names, cuts=None):
    blif = Blif(os.path.basename(path).split(".")[0])
    identifiers = {"inputs": inputs_by_key, "cuts": cuts or {}}
    names = []
    for name, item in outputs:
        kind = item[0]
        if kind == "net":
            source = blif.net(model, item[1], identifiers)
            blif.output(name, source, item[2] if len(item) > 2 else False)
        elif kind == "const":
            blif.output(name, blif.tree(("const", item[1]), {}))
        elif kind == "endpoint":
            tree, pins = model.endpoints[item[1]]
            sources = {pin: blif.net(model, net, identifiers) for pin, net in pins.items()}
            blif.output(name, blif.tree(tree, sources))
        names.append(name)
    blif.save(path, input_names, names)


def prove_pairs(pairs, base_model, new_model, namer, work, label, seconds, log, refute=None):
    inputs_by_key, input_names = input_list(namer, [base_model, new_model])
    remaining = list(pairs)
    failed = []
    rounds = 0
    while remaining:
        rounds += 1
        base_path = os.path.join(work, f"{label}_base.blif")
        new_path = os.path.join(work, f"{label}_new.blif")
        write_side(base_path, base_model, [(name, base) for name, base, new in remaining], inputs_by_key, input_names)
        write_side(new_path, new_model, [(name, new) for name, base, new in remaining], inputs_by_key, input_names)
        log_path = os.path.join(work, f"{label}_cec.log")
        verdict, failing, pattern = abc_cec(base_path, new_path, log_path, seconds)
        if verdict == "equal":
            log(f"  {label}: {len(remaining)} proved equal, {len(failed)} proved different, "
                f"{rounds} run{'s' if rounds > 1 else ''} of cec")
            break
        if verdict == "undecided" or not failing:
            raise PatchError(f"{label}: cec gave no answer for {len(remaining)} outputs, see {log_path}")
        failing = set(failing)
        if refute and pattern:
            failing |= refute({namer.key(name): value for name, value in pattern.items()}, remaining)
        failed.extend(name for name, base, new in remaining if name in failing)
        remaining = [pair for pair in remaining if pair[0] not in failing]
    return failed


def read_mapped(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    gates = []
    aliases = {}
    lines = text.splitlines()
    position = 0
    while position < len(lines):
        words = lines[position].split()
        position += 1
        if not words:
            continue
        if words[0] == ".gate":
            pins = dict(word.split("=", 1) for word in words[2:])
            if words[1] in ("ZERO", "ONE"):
                aliases[pins["Y"]] = ("tie", int(words[1] == "ONE"))
                continue
            output = pins.pop("Y")
            gates.append({"gate": words[1], "inputs": pins, "output": output})
        elif words[0] == ".barbuf":
            aliases[words[2]] = ("wire", words[1])
        elif words[0] == ".names":
            cover = []
            while position < len(lines) and lines[position] and not lines[position].startswith("."):
                cover.append(lines[position].split())
                position += 1
            if len(words) == 2:
                aliases[words[1]] = ("tie", int(bool(cover) and cover[0] == ["1"]))
            elif len(words) == 3 and cover == [["1", "1"]]:
                aliases[words[2]] = ("wire", words[1])
            else:
                raise PatchError(f"unmapped logic in {path}: {' '.join(words)}")
    return gates, aliases


def function_table(target, values, ones):
    table = []
    for row in range(1 << len(values)):
        mask = ones
        for position, value in enumerate(values):
            mask = mask & (value if (row >> position) & 1 else ~value)
        high = (target & mask).any()
        low = (~target & mask).any()
        if high and low:
            return None
        table.append(1 if high else 0 if low else None)
    return tuple(table)


def table_tree(table, size):
    terms = []
    for row, value in enumerate(table):
        if value == 1:
            term = None
            for position in range(size):
                literal = ("var", f"x{position}")
                literal = literal if (row >> position) & 1 else ("not", literal)
                term = literal if term is None else ("and", term, literal)
            terms.append(term)
    if not terms:
        return ("const", 0)
    tree = terms[0]
    for term in terms[1:]:
        tree = ("or", tree, term)
    return tree


def weighted_median(values):
    values = sorted(values)
    half = sum(weight for value, weight in values) / 2
    total = 0.0
    for value, weight in values:
        total += weight
        if total >= half:
            return value
    return values[-1][0]


def arrival_levels(model):
    levels = {}
    for net in model.order:
        tree, inputs = model.nodes[net]
        start = max((levels.get(source, 0) for source in inputs.values()), default=0)
        levels[net] = start + (0 if model.driver.get(net, ("",))[0] == "assign" else 1)
    return levels


def display(key):
    kind, _, name = key.partition(":")
    return register_name(name) if kind == "reg" else name


def clean(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def item_value(simulator, model, values, item):
    if item[0] == "endpoint":
        return simulator.endpoint(model, values, item[1])
    if item[0] == "const":
        return simulator.ones if item[1] else simulator.zero
    value = values[item[1]]
    return ~value if len(item) > 2 and item[2] else value


def d_polarity(master):
    tree = master.next_state
    fixed = {pin: ("const", 0) for pin in master.inputs if pin not in ("D", "CLK")}
    table = truth(substitute(tree, fixed), ["D"])
    if table == (0, 1):
        return 0
    if table == (1, 0):
        return 1
    raise PatchError(f"{master.name}: next state is not a function of D alone in functional mode")


class Engine:
    def __init__(self, options, log):
        self.options = options
        self.log = log
        self.work = options.work
        os.makedirs(self.work, exist_ok=True)
        self.namer = Namer()
        self.constants = {}
        for item in options.constant:
            name, _, value = item.partition("=")
            self.constants[name] = int(value)

    # inputs

    def load(self):
        options = self.options
        self.masters = read_liberty(options.liberty)
        self.base = read_verilog(options.base_netlist, self.masters, options.top)
        self.new = read_verilog(options.new_netlist, self.masters, options.top)
        # registers that an earlier change made from spare flops keep their spare names
        self.inherited = []
        if options.base_patch:
            with open(options.base_patch) as handle:
                earlier = json.load(handle)
            for register in earlier.get("inherited_registers", []) + earlier.get("registers", []):
                if register["instance"] not in self.base.instances:
                    raise PatchError(f"{register['instance']} of {options.base_patch} is not in the base netlist")
                self.inherited.append({"instance": register["instance"], "rtl_name": register["rtl_name"]})
        self.base_renames = {register["instance"]: "reg:" + register["rtl_name"] for register in self.inherited}
        self.base_model = Model(self.base, self.masters, self.constants, self.base_renames,
                                ignored_ports=options.ignore_port, tag="base")
        self.new_model = Model(self.new, self.masters, self.constants, ignored_ports=options.ignore_port, tag="new")
        self.layout = Layout(options.def_path, options.lef)
        self.spares = Spares(self.base, self.base_model, self.masters, self.layout, options.spare_prefix)
        self.log(f"base: {len(self.base.instances)} instances, {len(self.base_model.registers)} registers, "
                 f"{len(self.spares.kind)} spare cells, {len(self.spares.ties)} spare tie nets")
        self.log(f"new: {len(self.new.instances)} instances, {len(self.new_model.registers)} registers")
        counts = self.spares.available()
        self.log("free spares: " + ", ".join(f"{kind} {counts[kind]}" for kind in sorted(counts)))
        self.simulator = Simulator(options.words, options.seed)
        self.base_values = self.simulator.run(self.base_model)
        self.new_values = self.simulator.run(self.new_model)
        self.levels = arrival_levels(self.base_model)

    def refuter(self, base_model, new_model):
        def refute(pattern, remaining):
            single = Simulator(1, 0)
            for key in set(base_model.sources.values()) | set(new_model.sources.values()):
                single.inputs[key] = single.ones if pattern.get(key) else single.zero
            base_values = single.run(base_model)
            new_values = single.run(new_model)
            return {name for name, base, new in remaining
                    if not numpy.array_equal(item_value(single, base_model, base_values, base),
                                             item_value(single, new_model, new_values, new))}
        return refute

    # endpoints

    def compare(self):
        base, new = self.base_model, self.new_model
        prefix = "reg:" + self.options.spare_prefix
        self.new_registers = [key for key in new.endpoints if key.startswith("reg:") and key not in base.endpoints]
        extra = [key for key in new.endpoints if not key.startswith("reg:") and key not in base.endpoints]
        if extra:
            raise PatchError(f"endpoints of the new netlist with no base pin: {', '.join(map(display, extra[:5]))}")
        self.base_only = [key for key in base.endpoints if key not in new.endpoints and not key.startswith(prefix)]
        common = [key for key in new.endpoints if key in base.endpoints]
        differ = []
        candidates = []
        for key in common:
            first = self.simulator.endpoint(base, self.base_values, key)
            second = self.simulator.endpoint(new, self.new_values, key)
            (candidates if numpy.array_equal(first, second) else differ).append(key)
        self.log(f"endpoints: {len(common)} paired, {len(differ)} differ in simulation, "
                 f"{len(self.new_registers)} new registers, {len(self.base_only)} only in the base")
        names = {f"o{index}": key for index, key in enumerate(candidates)}
        pairs = [(name, ("endpoint", key), ("endpoint", key)) for name, key in names.items()]
        failed = prove_pairs(pairs, base, new, self.namer, self.work, "endpoints", self.options.seconds, self.log,
                             self.refuter(base, new))
        differ = set(differ) | {names[name] for name in failed}
        self.changed = [key for key in common if key in differ]
        self.proved_equal = len(candidates) - len(failed)
        self.log(f"changed endpoints: {len(self.changed)} ({len(failed)} found by the proof)")
        for key in self.changed:
            self.log(f"  {display(key)}")

    # cut points

    def base_points(self, net):
        points = []
        owners = [self.base_model.driver.get(net)] + list(self.base_model.loads.get(net, []))
        for owner in owners:
            if owner is None or owner[0] == "assign":
                continue
            point = self.layout.point(("port", owner[1]) if owner[0] == "port" else ("cell", owner[0]))
            if point:
                points.append(point)
        return points

    def endpoint_pin(self, key):
        kind, _, name = key.partition(":")
        if kind == "reg":
            return ("cell", self.base_model.registers[key], "D")
        if kind == "out":
            return ("port", name, None)
        instance, _, pin = name.partition("/")
        return ("cell", instance, pin)

    def targets(self):
        found = {}
        for key in self.changed + self.new_registers:
            if key.startswith("reg:"):
                instance = self.new_model.registers[key]
                master = self.masters[self.new.masters[instance]]
                net = self.new.instances[instance].get("D")
                if net is None:
                    raise PatchError(f"{instance} has no D")
                if key in self.base_model.registers:
                    base_master = self.masters[self.base.masters[self.base_model.registers[key]]]
                else:
                    base_master = self.flop_master
                found[key] = (net, d_polarity(master) != d_polarity(base_master))
            else:
                found[key] = (self.new_model.endpoints[key][1]["Y"], False)
        return found

    def find_cuts(self):
        base_values, new_values = self.base_values, self.new_values
        # free spares carry nothing; spares that an earlier change used are logic like any other
        spare_outputs = {pins.get(self.spares.output[instance]) for instance, pins in self.base.instances.items()
                         if instance in self.spares.output and self.spares.free.get(instance, True)}
        index = {}
        for net, value in base_values.items():
            if net.startswith("@") or net in self.base_model.constant or net in spare_outputs:
                continue
            if net not in self.base_model.driver:
                continue
            # a port's net feeds its input buffer and nothing else, so its buffered copy is taken
            if self.base_model.driver[net][0] == "port" or \
                    any(load[0] == "port" for load in self.base_model.loads.get(net, [])):
                continue
            if not value.any() or not (~value).any():
                continue
            index.setdefault(hash(value.tobytes()), []).append(net)
        flops = [instance for instance, kind in self.spares.kind.items() if kind == "FLOP"]
        self.flop_master = self.masters[self.base.masters[flops[0]]] if flops else None
        if self.new_registers and self.flop_master is None:
            raise PatchError("new registers but no spare flop")
        self.target = self.targets()
        points = []
        for key in self.target:
            if key in self.base_model.registers:
                point = self.layout.point(("cell", self.base_model.registers[key]))
                if point:
                    points.append(point)
        centre = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points)) \
            if points else (0.0, 0.0)
        self.centre = centre
        new_states = {"@" + key for key in self.new_registers}
        rejected = {}
        rounds = 0
        while True:
            rounds += 1
            cuts = {}
            inside = set()
            seen = set()
            queue = [net for net, invert in self.target.values()]
            while queue:
                net = queue.pop()
                if net in seen:
                    continue
                seen.add(net)
                if net in self.new_model.constant:
                    cuts[net] = ("const", self.new_model.constant[net])
                    continue
                if net in new_states:
                    cuts[net] = ("state", net[1:])
                    continue
                value = new_values[net]
                blocked = rejected.get(net, set())
                if "const" not in blocked and (not value.any() or not (~value).any()):
                    cuts[net] = ("const", int(value.any()))
                    continue
                choice = None
                for invert in (False, True):
                    probe = ~value if invert else value
                    matches = [candidate for candidate in index.get(hash(probe.tobytes()), [])
                               if (candidate, invert) not in blocked and numpy.array_equal(base_values[candidate], probe)]
                    if matches:
                        matches.sort(key=lambda candidate: (min((distance(point, centre)
                                                                 for point in self.base_points(candidate)),
                                                                default=1e9), candidate))
                        choice = ("base", matches[0], invert)
                        break
                if choice:
                    cuts[net] = choice
                    continue
                if net in self.new_model.nodes:
                    inside.add(net)
                    queue.extend(self.new_model.nodes[net][1].values())
                    continue
                raise PatchError(f"no base net carries {net} of the new netlist")
            pairs = []
            names = {}
            for net, cut in sorted(cuts.items()):
                if cut[0] == "state":
                    continue
                name = f"o{len(names)}"
                names[name] = net
                base_item = ("const", cut[1]) if cut[0] == "const" else ("net", cut[1], cut[2])
                pairs.append((name, base_item, ("net", net)))
            failed = prove_pairs(pairs, self.base_model, self.new_model, self.namer, self.work, "cuts",
                                 self.options.seconds, self.log)
            if not failed:
                break
            for name in failed:
                net = names[name]
                cut = cuts[net]
                rejected.setdefault(net, set()).add("const" if cut[0] == "const" else (cut[1], cut[2]))
            if rounds > 50:
                raise PatchError("cut points did not settle after 50 rounds")
        self.cuts = cuts
        self.inside = inside
        used = sum(1 for cut in cuts.values() if cut[0] == "base")
        self.log(f"cut points: {used} base nets ({sum(1 for cut in cuts.values() if cut[0] == 'base' and cut[2])} "
                 f"inverted), {sum(1 for cut in cuts.values() if cut[0] == 'const')} constants, "
                 f"changed cone of {len(inside)} new-netlist gates")

    # mapping onto the spare kinds

    def keep_tied_keys(self):
        wanted = []
        for pattern in self.options.keep_tied:
            match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", pattern)
            if match:
                high, low = int(match.group(2)), int(match.group(3))
                names = [f"{match.group(1)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                names = [pattern]
            found = [key for key in self.changed for name in names
                     if fnmatch.fnmatchcase(display(key), name.replace("[", "[[]"))]
            if not found:
                raise PatchError(f"--keep-tied {pattern} matches no changed endpoint")
            wanted.extend(key for key in found if key not in wanted)
        return wanted

    def local(self, nets, forced):
        region = self.new_model.cone(nets, stop=set(self.cuts))
        values = dict(forced)
        for net in self.new_model.order:
            if net not in region or net in forced or net in self.cuts:
                continue
            tree, inputs = self.new_model.nodes[net]
            values[net] = self.simulator.function(tree)(
                {name: values.get(source, self.new_values[source]) for name, source in inputs.items()},
                self.simulator.zero, self.simulator.ones)
        return values

    def selections(self, keys):
        ones, zero = self.simulator.ones, self.simulator.zero
        qualifying = []
        for key in keys:
            net, invert = self.target[key]
            region = self.new_model.cone([net], stop=set(self.cuts)) - {net}
            found = {}
            for select in sorted(region):
                if select in self.new_model.constant:
                    continue
                value = self.new_values[select]
                if not value.any() or not (~value).any():
                    continue
                cofactors = []
                for forced in (zero, ones):
                    result = self.local([net], {select: forced}).get(net, self.new_values[net])
                    cofactors.append(~result if invert else result)
                for side in (0, 1):
                    result = cofactors[side]
                    if not result.any() or not (~result).any():
                        canonical = value if not (value[0] & 1) else ~value
                        found.setdefault(hash(canonical.tobytes()), []).append((select, side, int(result.any())))
            qualifying.append(found)
        common = set(qualifying[0])
        for found in qualifying[1:]:
            common &= set(found)
        if not common:
            raise PatchError("the kept ties have no common selection signal")

        def rank(signature):
            nets = [entry[0] for entry in qualifying[0][signature]]
            kinds = [0 if self.cuts.get(net, ("",))[0] == "state" else 1 if net in self.cuts else 2 for net in nets]
            return (min(kinds), signature)

        chosen = min(common, key=rank)
        options = qualifying[0][chosen]
        select = min(options, key=lambda entry: (0 if self.cuts.get(entry[0], ("",))[0] == "state"
                                                else 1 if entry[0] in self.cuts else 2, entry[0]))[0]
        result = {}
        for key, found in zip(keys, qualifying):
            entry = next((item for item in found[chosen] if item[0] == select), None)
            if entry is None:
                net, invert = self.target[key]
                for side in (0, 1):
                    forced = ones if side else zero
                    value = self.local([net], {select: forced}).get(net, self.new_values[net])
                    value = ~value if invert else value
                    if not value.any() or not (~value).any():
                        entry = (select, side, int(value.any()))
                        break
            result[key] = entry
        return select, result

    # An endpoint may also be rewritten as a small function of its own base D net and at most three
    # signals of the new netlist. That adds gates after the old D logic, which lengthens its path.
    def rectify(self):
        needed = set()
        for key in self.new_registers + self.keep_keys:
            net, invert = self.target[key]
            needed |= self.new_model.cone([net], stop=set(self.cuts)) & self.inside
        if self.keep:
            needed |= self.new_model.cone([self.keep[0]], stop=set(self.cuts)) & self.inside
        rejected = {}
        found = {}
        keys = [key for key in self.changed if key not in self.keep_keys and
                not any(fnmatch.fnmatchcase(display(key), pattern) for pattern in self.options.no_rectify)]
        keys += [key for key in self.new_registers if self.is_critical(key) and self.late_input(key)]
        for key in keys:
            rejected[key] = set()
            result = self.rectify_search(key, needed, rejected[key])
            if result:
                found[key] = result
        proved = {}
        for attempt in range(24):
            if not found:
                break
            failing, pattern = self.rectify_proof(found)
            if not failing:
                proved.update(found)
                break

            # A counterexample that lands on a row no pattern had reached fills in that row. One that
            # contradicts a row already seen rules the signals out.
            single = Simulator(1, 0)
            for source in set(self.base_model.sources.values()) | set(self.new_model.sources.values()):
                single.inputs[source] = single.ones if pattern.get(source) else single.zero
            base_values = single.run(self.base_model)
            new_values = single.run(self.new_model)
            for key in failing:
                old, group, table = found[key]
                net, invert = self.target[key]
                bits = [int(base_values[old][0]) & 1] + [int(new_values[signal][0]) & 1 for signal in group]
                row = sum(bit << position for position, bit in enumerate(bits))
                want = (int(new_values[net][0]) & 1) ^ int(invert)
                if table[row] is None:
                    table = table[:row] + (want,) + table[row + 1:]
                    found[key] = (old, group, table)
                    continue
                rejected[key].add(tuple(group))
                again = self.rectify_search(key, needed, rejected[key])
                if again:
                    found[key] = again
                else:
                    del found[key]
        if proved:
            names = [display(key) for key in proved]
            self.log(f"  rectified: {len(proved)} endpoints as functions of their base nets "
                     f"({', '.join(names[:4])}{', ...' if len(names) > 4 else ''})")
        return proved

    # A changed endpoint is rewritten on its own base D net. A new register has none, so the latest
    # cut input of its cone stands in when it is later than every other input by --late-levels.
    def late_input(self, key):
        if key in self.changed:
            kind, name, pin = self.endpoint_pin(key)
            return self.base.instances[name].get(pin) if kind == "cell" else name
        net, invert = self.target[key]
        cone = self.new_model.cone([net], stop=set(self.cuts))
        ranked = sorted(((1 if cut[0] == "state" else self.levels.get(cut[1], 0), cut[1])
                         for inner, cut in self.cuts.items() if inner in cone and cut[0] in ("base", "state")),
                        reverse=True)
        if not ranked or ranked[0][1] in self.new_registers:
            return None
        if len(ranked) > 1 and ranked[0][0] < ranked[1][0] + self.options.late_levels:
            return None
        return ranked[0][1]

    def rectify_search(self, key, needed, rejected):
        old = self.late_input(key)
        if old is None or old not in self.base_values:
            return None
        net, invert = self.target[key]
        target = ~self.new_values[net] if invert else self.new_values[net]
        old_value = self.base_values[old]

        # On a critical endpoint, signals that read the late net through a cut point would carry it
        # around its one gate.
        blocked = set()
        if self.is_critical(key):
            blocked = {inner for inner, cut in self.cuts.items() if cut[0] == "base" and cut[1] == old}
        costs = {}
        for signal in sorted(self.new_model.cone([net], stop=set(self.cuts)) - {net}):
            value = self.new_values[signal]
            if value.any() and (~value).any():
                if blocked & self.new_model.cone([signal], stop=set(self.cuts)):
                    continue
                costs[signal] = self.new_model.cone([signal], stop=set(self.cuts)) & self.inside - needed
        candidates = sorted(costs, key=lambda signal: (len(costs[signal]), signal))[:self.options.rectify_width]
        best = None
        for size in range(1, 4):
            for group in combinations(candidates, size):
                if group in rejected:
                    continue
                extra = set().union(*(costs[signal] for signal in group))
                if best and (len(extra), size) >= best[0]:
                    continue
                values = [old_value] + [self.new_values[signal] for signal in group]
                table = function_table(target, values, self.simulator.ones)
                if table is not None:
                    best = ((len(extra), size), group, table)
            if best and best[0][0] == 0:
                break
        return (old, list(best[1]), best[2]) if best else None

    def rectify_proof(self, found):
        remaining = list(found)
        if remaining:
            inputs_by_key, input_names = input_list(self.namer, [self.base_model, self.new_model])
            base_side = Blif("rectified")
            new_side = Blif("target")
            names = []
            for index, key in enumerate(remaining):
                old, group, table = found[key]
                name = f"o{index}"
                names.append(name)
                net, invert = self.target[key]
                new_side.output(name, new_side.net(self.new_model, net, {"inputs": inputs_by_key}), invert)
                sources = [base_side.net(self.base_model, old, {"inputs": inputs_by_key}, prefix="b:")]
                sources += [base_side.net(self.new_model, signal, {"inputs": inputs_by_key}, prefix="n:")
                            for signal in group]
                base_side.output(name, base_side.tree(table_tree(table, len(sources)),
                                                      {f"x{position}": source
                                                       for position, source in enumerate(sources)}))
            first = os.path.join(self.work, "rectify_base.blif")
            second = os.path.join(self.work, "rectify_new.blif")
            base_side.save(first, input_names, names)
            new_side.save(second, input_names, names)
            log_path = os.path.join(self.work, "rectify_cec.log")
            verdict, names_failing, pattern = abc_cec(first, second, log_path, self.options.seconds)
            if verdict == "equal":
                return set(), {}
            if verdict == "undecided" or not names_failing or not pattern:
                raise PatchError(f"cec gave no answer on the rectified endpoints, see {log_path}")
            return ({remaining[int(name[1:])] for name in names_failing},
                    {self.namer.key(name): value for name, value in pattern.items()})
        return set(), {}

    # A critical endpoint takes its late input through one gate where a form of the spare kinds fits
    # its cofactors. A cofactor row that no pattern reached is filled to fit, so the filled function is
    # proved again, and one that fails keeps the rows at 0 as the first proof had them.
    def late_gates(self, rectified):
        found = {}
        for key, (late, group, table) in rectified.items():
            if self.is_critical(key):
                form = late_form(table, len(group))
                if form:
                    found[key] = form
        strict = set()
        for attempt in range(len(found) + 1):
            failing, pattern = self.rectify_proof({key: (rectified[key][0], rectified[key][1], form[3])
                                                   for key, form in found.items()})
            if not failing:
                break
            for key in failing:
                late, group, table = rectified[key]
                form = None if key in strict else late_form(tuple(known(value) for value in table), len(group))
                strict.add(key)
                if form:
                    found[key] = form
                else:
                    del found[key]
        missing = [display(key) for key in rectified if self.is_critical(key) and key not in found]
        if missing:
            self.log(f"  no one-gate form for the late input of {', '.join(missing)}")
        return found

    def genlib(self, costs, path):
        lines = ["GATE ZERO 0 Y=CONST0;", "GATE ONE 0 Y=CONST1;"]
        for gate, (function, delay, realizations) in GATES.items():
            if gate == "BUF":
                continue
            phase = "INV" if function.startswith("!") else "NONINV"
            lines.append(f"GATE {gate} {costs[gate]:.3f} Y={function}; PIN * {phase} 1 999 {delay} 0 {delay} 0")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def cone_blif(self, path, keep, rectified, late):
        blif = Blif("cone")
        inputs = []
        cut_names = {}
        cone_inputs = {}

        def base_input(net):
            name = next((existing for existing, item in cone_inputs.items() if item == ("base", net)), None)
            if name is None:
                name = f"c{len(inputs)}"
                inputs.append(name)
                cone_inputs[name] = ("base", net)
            return name

        for net, cut in sorted(self.cuts.items()):
            if cut[0] == "const":
                cut_names[net] = blif.tree(("const", cut[1]), {})
            elif cut[0] == "state":
                name = f"s{len(inputs)}"
                inputs.append(name)
                cone_inputs[name] = ("state", cut[1])
                cut_names[net] = name
            else:
                name = base_input(cut[1])
                cut_names[net] = blif.tree(("not", ("var", "A")), {"A": name}) if cut[2] else name
        identifiers = {"inputs": {}, "cuts": cut_names}
        outputs = []
        cone_outputs = {}
        try:
            for index, (key, (net, invert)) in enumerate(self.target.items()):
                if key in keep:
                    continue
                name = f"o{index}"
                if key in late:
                    gate, pins, sides, table = late[key]
                    sources = [blif.net(self.new_model, signal, identifiers) for signal in rectified[key][1]]
                    for position, side in enumerate(sides):
                        blif.output(f"{name}s{position}", blif.tree(
                            table_tree(side, len(sources)),
                            {f"x{place}": source for place, source in enumerate(sources)}))
                        outputs.append(f"{name}s{position}")
                        cone_outputs[f"{name}s{position}"] = ("side", key, position)
                    continue
                if key in rectified:
                    old, group, table = rectified[key]
                    sources = [base_input(old)] + [blif.net(self.new_model, signal, identifiers) for signal in group]
                    blif.output(name, blif.tree(table_tree(table, len(sources)),
                                                {f"x{position}": source for position, source in enumerate(sources)}))
                else:
                    blif.output(name, blif.net(self.new_model, net, identifiers), invert)
                outputs.append(name)
                cone_outputs[name] = ("target", key)
            if keep:
                select, entries = self.keep
                source = blif.net(self.new_model, select, identifiers)
                blif.output("sel", source)
                blif.output("seln", source, True)
                outputs += ["sel", "seln"]
                for index, key in enumerate(keep):
                    net, invert = self.target[key]
                    select, side, constant = entries[key]
                    context = dict(identifiers, forced={select: 1 - side})
                    name = f"g{index}"
                    blif.output(name, blif.net(self.new_model, net, context, prefix=f"f{index}_"), invert)
                    outputs.append(name)
                    cone_outputs[name] = ("data", key)
        except KeyError as error:
            raise PatchError(f"the changed cone reaches {error} past its cut points")
        blif.save(path, inputs, outputs)
        return cone_inputs, cone_outputs

    def mapping(self, keep, rectified, late, label):
        cone = os.path.join(self.work, f"cone_{label}.blif")
        cone_inputs, cone_outputs = self.cone_blif(cone, keep, rectified, late)
        costs = dict(BASE_COST)
        available = self.spares.available()
        for attempt in range(8):
            library = os.path.join(self.work, f"spares_{label}.genlib")
            mapped = os.path.join(self.work, f"mapped_{label}.blif")
            self.genlib(costs, library)
            run_abc(f"read_library {library}; read_blif {cone}; strash; dch; map; topo; write_blif {mapped}",
                    os.path.join(self.work, f"map_{label}.log"))
            gates, aliases = read_mapped(mapped)
            need = self.kind_need(gates, len(keep))
            short = [kind for kind, count in need.items() if count > available.get(kind, 0)]
            if not short:
                return gates, aliases, cone_inputs, cone_outputs
            for gate, (function, delay, realizations) in GATES.items():
                if any(kind in short for kind, pins in realizations):
                    costs[gate] *= 2
            self.log(f"  mapping needs more {', '.join(short)} than are free, mapped again")
        raise PatchError("no mapping fits the free spares: " +
                         ", ".join(f"{kind} {need[kind]} of {available.get(kind, 0)}" for kind in need))

    def map_cone(self):
        keep = self.keep_tied_keys()
        self.keep_keys = keep
        self.keep = None
        if keep:
            self.keep = self.selections(keep)
            select = self.keep[0]
            name = f"the state of {display(select[1:])}" if select.startswith("@") else select
            self.log(f"kept ties: {len(keep)} selections on {name}")
        choices = [("plain", {}, {})]
        rectified = self.rectify()
        if rectified:
            choices.append(("rectified", rectified, {}))
            late = self.late_gates(rectified)
            if late:
                timed = dict(rectified)
                for key, form in late.items():
                    timed[key] = (rectified[key][0], rectified[key][1], form[3])
                choices.append(("late", timed, late))

        # The critical endpoints' arrivals in the model decide, latest first, and then the gate count.
        results = []
        for order, (label, rectified, late) in enumerate(choices):
            gates, aliases, cone_inputs, cone_outputs = self.mapping(keep, rectified, late, label)
            arrivals = self.arrivals(gates, aliases, cone_inputs, cone_outputs, rectified, late)
            critical = sorted((arrivals[key] for key in arrivals if self.is_critical(key)), reverse=True)
            self.log(f"  {label} cone: {len(gates)} gates" +
                     (f", critical arrivals {', '.join(f'{value:g}' for value in critical)}" if critical else ""))
            results.append(((critical, len(gates), order), label, gates, aliases, cone_inputs, cone_outputs,
                            rectified, late, arrivals))
        score, label, self.gates, self.aliases, self.cone_inputs, self.cone_outputs, self.rectified, self.late, \
            self.arrival = min(results, key=lambda result: result[0])
        counts = {}
        for gate in self.gates:
            counts[gate["gate"]] = counts.get(gate["gate"], 0) + 1
        self.log(f"mapped ({label}): " + ", ".join(f"{gate} {counts[gate]}" for gate in sorted(counts)))
        for key in self.target:
            if not self.is_critical(key):
                continue
            if key in self.late:
                late = self.rectified[key][0]
                self.log(f"  {display(key)}: {late} at level {self.levels.get(late, 0)} through one "
                         f"{self.late[key][0]}, arrival {self.arrival[key]:g}")
            else:
                self.log(f"  {display(key)}: mapped cone, arrival {self.arrival[key]:g}")

    # Arrival in the model: a base net at its level of gates from a register or an input port, a new
    # register one gate after its clock, and each mapped gate at its library delay.
    def arrivals(self, gates, aliases, cone_inputs, cone_outputs, rectified, late):
        driver = {gate["output"]: gate for gate in gates}
        times = {}

        def time(name):
            if name in times:
                return times[name]
            if name in aliases:
                alias = aliases[name]
                value = 0.0 if alias[0] == "tie" else time(alias[1])
            elif name in driver:
                gate = driver[name]
                value = max((time(source) for source in gate["inputs"].values()), default=0.0) + \
                    GATES[gate["gate"]][1]
            elif name in cone_inputs:
                kind, source = cone_inputs[name]
                value = float(self.levels.get(source, 0)) if kind == "base" else 1.0
            else:
                value = 0.0
            times[name] = value
            return value

        result = {}
        for name, item in cone_outputs.items():
            if item[0] == "target":
                result[item[1]] = time(name)
            elif item[0] == "side":
                key = item[1]
                side = time(name) + GATES[late[key][0]][1]
                result[key] = max(result.get(key, 0.0), side,
                                  self.levels.get(rectified[key][0], 0) + GATES[late[key][0]][1])
            elif item[0] == "data":
                result[item[1]] = max(time(name), time("sel"), time("seln")) + GATES["AO22"][1]
        return result

    def kind_need(self, gates, kept):
        need = {"AO22": kept, "FLOP": len(self.new_registers)}
        flexible = []
        for gate in gates:
            kinds = {kind for kind, pins in GATES[gate["gate"]][2]}
            if len(kinds) == 1:
                kind = kinds.pop()
                need[kind] = need.get(kind, 0) + 1
            else:
                flexible.append(kinds)
        available = self.spares.available()
        for kinds in flexible:
            kind = max(kinds, key=lambda item: available.get(item, 0) - need.get(item, 0))
            need[kind] = need.get(kind, 0) + 1
        return {kind: count for kind, count in need.items() if count}


    # patch cells onto free spares

    def resolve(self, name):
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            alias = self.aliases[name]
            if alias[0] == "tie":
                return ("tie", alias[1])
            name = alias[1]
        if name in self.cone_inputs:
            kind, value = self.cone_inputs[name]
            return ("base", value) if kind == "base" else ("patch", "q:" + value)
        return ("patch", name)

    def build_cells(self):
        cells = []
        for gate in self.gates:
            cells.append({"gate": gate["gate"], "inputs": {pin: self.resolve(name) for pin, name in gate["inputs"].items()},
                          "output": ("patch", gate["output"]), "options": GATES[gate["gate"]][2]})
        drive = {}
        for name, item in self.cone_outputs.items():
            if item[0] == "target":
                drive[item[1]] = self.resolve(name)
        for key, (gate, pins, sides, table) in self.late.items():
            side_names = {item[2]: name for name, item in self.cone_outputs.items()
                          if item[0] == "side" and item[1] == key}
            inputs = {pin: ("base", self.rectified[key][0]) if role == "late" else self.resolve(side_names[role])
                      for pin, role in pins.items()}
            output = ("patch", f"late{len(drive)}")
            cells.append({"gate": gate, "late": key, "inputs": inputs, "output": output,
                          "options": GATES[gate][2]})
            drive[key] = output
        if self.keep_keys:
            select, entries = self.keep
            plain, inverse = self.resolve("sel"), self.resolve("seln")
            for index, key in enumerate(self.keep_keys):
                select, side, constant = entries[key]
                chosen, other = (plain, inverse) if side == 1 else (inverse, plain)
                output = ("patch", f"kept{index}")
                cells.append({"gate": "AO22", "kept": key,
                              "inputs": {"A1": chosen, "A2": ("tie", constant), "B1": other,
                                         "B2": self.resolve(f"g{index}")},
                              "output": output, "options": GATES["AO22"][2]})
                drive[key] = output
        for key in self.new_registers:
            cells.append({"gate": "FLOP", "register": key, "inputs": {"D": drive[key]},
                          "output": ("patch", "q:" + key), "options": [("FLOP", {"D": "D"})]})
        self.cells = cells
        self.drive = drive

    def signal_points(self):
        driver = {}
        loads = {}
        for index, cell in enumerate(self.cells):
            driver[cell["output"]] = index
            for pin, signal in cell["inputs"].items():
                loads.setdefault(signal, []).append((index, pin))
        endpoints = {}
        for key, signal in self.drive.items():
            if key in self.new_registers:
                continue
            kind, name, pin = self.endpoint_pin(key)
            point = self.layout.point((kind, name))
            endpoints.setdefault(signal, []).append((point, self.is_critical(key)))
        return driver, loads, endpoints

    def is_critical(self, key):
        return any(fnmatch.fnmatchcase(display(key), pattern) for pattern in self.options.critical)

    # Cost is the half perimeter of each net of the cell, and a net that joins a cell of a critical cone
    # to another one, to a critical endpoint or to a base pin weighs the critical weight. A base net
    # counts only its pin nearest the cell, where the new branch will leave it.
    def nets_of(self, index, point, placed, driver, loads, endpoints, cache):
        cell = self.cells[index]
        critical = index in self.critical_cells
        heavy = self.options.critical_weight
        found = []
        for signal in set(cell["inputs"].values()):
            if signal[0] == "base":
                if signal not in cache:
                    cache[signal] = self.base_points(signal[1])
                if cache[signal]:
                    nearest = min(cache[signal], key=lambda other: distance(point, other))
                    found.append(([nearest], heavy if critical else 1.0))
        for signal in set(cell["inputs"].values()) | {cell["output"]}:
            if signal[0] != "patch":
                continue
            points = []
            cells = [driver.get(signal)] + [load for load, pin in loads.get(signal, [])]
            points = [placed[other] for other in cells if other is not None and other != index and other in placed]
            ends = endpoints.get(signal, [])
            points.extend(other for other, flag in ends)
            if not points:
                continue
            # A new flop's output starts at the clock edge, well before the decodes that a critical cone
            # waits for, so its net does not pull the cone toward its other loads.
            joined = critical and not signal[1].startswith("q:") and (
                any(flag for other, flag in ends) or
                any(other in self.critical_cells for other in cells if other != index))
            found.append((points, heavy if joined else 1.0))
        return found

    def cost(self, index, point, placed, driver, loads, endpoints, cache):
        total = 0.0
        for points, weight in self.nets_of(index, point, placed, driver, loads, endpoints, cache):
            xs = [other[0] for other in points] + [point[0]]
            ys = [other[1] for other in points] + [point[1]]
            total += weight * (max(xs) - min(xs) + max(ys) - min(ys))
        return total

    # Cells of a critical cone start from the centre of the critical registers, because a cone with
    # few fixed pins stays near where it starts.
    def ideal(self, driver, loads, endpoints, cache):
        points = [self.layout.point(("cell", self.base_model.registers[key])) for key in self.target
                  if self.is_critical(key) and key in self.base_model.registers]
        points = [point for point in points if point]
        start = (sum(point[0] for point in points) / len(points),
                 sum(point[1] for point in points) / len(points)) if points else self.centre
        ideal = {index: start if index in self.critical_cells else self.centre for index in range(len(self.cells))}
        for sweep in range(40):
            for index in range(len(self.cells)):
                nets = self.nets_of(index, ideal[index], ideal, driver, loads, endpoints, cache)
                if nets:
                    xs, ys = [], []
                    for points, weight in nets:
                        xs += [(min(other[0] for other in points), weight), (max(other[0] for other in points), weight)]
                        ys += [(min(other[1] for other in points), weight), (max(other[1] for other in points), weight)]
                    ideal[index] = (weighted_median(xs), weighted_median(ys))
        return ideal

    def order(self, driver, loads):
        critical = [key for key in self.drive if self.is_critical(key)]
        levels = {}
        for group, keys in ((0, critical), (1, list(self.drive))):
            frontier = [(driver[self.drive[key]], 0) for key in keys if self.drive[key] in driver]
            while frontier:
                index, level = frontier.pop()
                if (group, level) >= levels.get(index, (9, 0)):
                    continue
                levels[index] = (group, level)
                for signal in self.cells[index]["inputs"].values():
                    if signal in driver:
                        frontier.append((driver[signal], level + 1))
        self.critical_cells = {index for index, (group, level) in levels.items() if group == 0}
        return sorted(range(len(self.cells)), key=lambda index: (levels.get(index, (2, 0)), index))

    def assign(self):
        driver, loads, endpoints = self.signal_points()
        placed = {}
        chosen = {}
        taken = set()
        cache = {}
        free = {}
        for instance, kind in self.spares.kind.items():
            if self.spares.free[instance]:
                free.setdefault(kind, []).append(instance)

        # Cells not yet on a spare count at their ideal points, found by moving every cell to the median
        # of what it connects to until the points settle.
        sequence = self.order(driver, loads)
        ideal = self.ideal(driver, loads, endpoints, cache)

        def best(index):
            cell = self.cells[index]
            result = None
            known = dict(ideal)
            known.update(placed)
            for option, (kind, pins) in enumerate(cell["options"]):
                for instance in free.get(kind, []):
                    if instance in taken:
                        continue
                    point = self.layout.point(("cell", instance))
                    score = self.cost(index, point, known, driver, loads, endpoints, cache)
                    if result is None or score < result[0] - 1e-9:
                        result = (score, instance, option)
            return result

        for index in sequence:
            result = best(index)
            if result is None:
                kinds = "/".join(kind for kind, pins in self.cells[index]["options"])
                raise PatchError(f"no free {kinds} spare left for a {self.cells[index]['gate']}")
            score, instance, option = result
            chosen[index] = (instance, option)
            placed[index] = self.layout.point(("cell", instance))
            taken.add(instance)

        self.chosen = chosen
        self.placed = placed
        self.taken = taken
        self.free_spares = free
        self.improve()

    def improve(self):
        driver, loads, endpoints = self.signal_points()
        cache = {}
        for sweep in range(20):
            moved = 0
            for index in list(self.chosen):
                instance, option = self.chosen[index]
                self.taken.discard(instance)
                del self.placed[index]
                current = self.cost(index, self.layout.point(("cell", instance)), self.placed, driver, loads,
                                    endpoints, cache)
                for candidate_option, (kind, pins) in enumerate(self.cells[index]["options"]):
                    for candidate in self.free_spares.get(kind, []):
                        if candidate in self.taken:
                            continue
                        score = self.cost(index, self.layout.point(("cell", candidate)), self.placed, driver, loads,
                                          endpoints, cache)
                        if score < current - 1e-6:
                            current, instance, option = score, candidate, candidate_option
                if (instance, option) != self.chosen[index]:
                    moved += 1
                self.chosen[index] = (instance, option)
                self.placed[index] = self.layout.point(("cell", instance))
                self.taken.add(instance)
            if not moved:
                break

    def buffer(self):
        driver, loads, endpoints = self.signal_points()
        limit = self.options.max_fanout
        added = 0
        for signal in list(loads):
            if signal[0] not in ("patch", "base"):
                continue
            sinks = [("cell", index, pin, self.placed[index]) for index, pin in loads[signal]]
            sinks += [("endpoint", key, None, self.layout.point(self.endpoint_pin(key)[:2]))
                      for key, value in self.drive.items() if value == signal and key not in self.new_registers]
            if len(sinks) <= limit:
                continue

            # Loads in a critical cone stay on the driver, because a buffer placed for the others would
            # pull the cone away from its endpoints.
            critical = [sink for sink in sinks if (sink[1] in self.critical_cells if sink[0] == "cell"
                                                   else self.is_critical(sink[1]))]
            others = [sink for sink in sinks if sink not in critical]
            if len(critical) + math.ceil(len(others) / limit) <= limit:
                sinks = others
            groups = math.ceil(len(sinks) / limit)
            sinks.sort(key=lambda sink: (sink[3][0], sink[3][1]))
            size = math.ceil(len(sinks) / groups)
            for group in range(groups):
                members = sinks[group * size:(group + 1) * size]
                centre = (sum(sink[3][0] for sink in members) / len(members),
                          sum(sink[3][1] for sink in members) / len(members))
                spare = min((instance for instance in self.free_spares.get("BUF", []) if instance not in self.taken),
                            key=lambda instance: distance(self.layout.point(("cell", instance)), centre), default=None)
                if spare is None:
                    self.log(f"  no free BUF left for a fanout of {len(sinks)}, left unbuffered")
                    return
                output = ("patch", f"buffer{added}")
                self.cells.append({"gate": "BUF", "inputs": {"A": signal}, "output": output,
                                   "options": GATES["BUF"][2]})
                index = len(self.cells) - 1
                self.chosen[index] = (spare, 0)
                self.placed[index] = self.layout.point(("cell", spare))
                self.taken.add(spare)
                added += 1
                for kind, owner, pin, point in members:
                    if kind == "cell":
                        self.cells[owner]["inputs"][pin] = output
                    else:
                        self.drive[owner] = output
        if added:
            self.log(f"fanout: {added} buffers for loads over {limit}")
            self.improve()

    def check_late(self):
        for cell in self.cells:
            key = cell.get("late")
            if not key:
                continue
            gate, pins, sides, table = self.late[key]
            pin = next(pin for pin, role in pins.items() if role == "late")
            if cell["inputs"][pin] != ("base", self.rectified[key][0]) or self.drive[key] != cell["output"]:
                raise PatchError(f"the late input of {display(key)} no longer reaches it through one gate")

    # the patch

    def tie_net(self, instance, pin, value):
        pins = self.base.instances[instance]
        current = pins.get(pin)
        if current in self.spares.ties and self.spares.ties[current][0] == value:
            return current
        for net in pins.values():
            if net in self.spares.ties and self.spares.ties[net][0] == value:
                return net
        return self.nearest_tie(self.layout.point(("cell", instance)), value)

    def nearest_tie(self, point, value):
        ties = dict(self.spares.ties)
        ties.update(self.created_ties)
        nets = sorted((distance(point, self.layout.point(("cell", cell))), net)
                      for net, (tie, cell) in ties.items() if tie == value)
        if nets and nets[0][0] <= self.options.tie_reach:
            return nets[0][1]

        # a free tie cell of the value gets a net of its own, which later pins nearby share
        kind = "TIEHI" if value else "TIELO"
        free = [instance for instance, other in self.spares.kind.items()
                if other == kind and self.spares.free[instance] and instance not in self.taken]
        if not free:
            if nets:
                return nets[0][1]
            raise PatchError(f"no spare tie net or free {kind} for a constant {value}")
        instance = min(free, key=lambda name: (distance(point, self.layout.point(("cell", name))), name))
        net = self.claim(f"{self.options.net_prefix}{kind.lower()}")
        self.taken.add(instance)
        self.created_ties[net] = (value, instance)
        self.tie_cells.append({"instance": instance, "master": self.base.masters[instance], "kind": kind,
                               "function": kind, "pins": {self.spares.output[instance]: net}})
        return net

    def nearest_register(self, point):
        best = None
        for key, instance in self.base_model.registers.items():
            if instance.startswith(self.options.spare_prefix):
                continue
            other = self.layout.point(("cell", instance))
            if other is None:
                continue
            gap = distance(point, other)
            if best is None or gap < best[0]:
                best = (gap, instance)
        return best[1] if best else None

    def claim(self, wanted):
        name = wanted
        count = 1
        while name in self.used_names:
            count += 1
            name = f"{wanted}_{count}"
        self.used_names.add(name)
        return name

    def name_nets(self):
        self.used_names = set(self.base.nets())
        self.created_ties = {}
        self.tie_cells = []
        names = {}

        def claim(signal, wanted):
            names[signal] = self.claim(wanted)

        prefix = self.options.net_prefix
        for key in self.new_registers:
            claim(("patch", "q:" + key), f"{prefix}{clean(display(key))}_q")
        for key, signal in self.drive.items():
            if signal[0] == "patch" and signal not in names:
                claim(signal, f"{prefix}{clean(display(key))}" + ("_d" if key.startswith("reg:") else ""))
        for cell in self.cells:
            for signal in list(cell["inputs"].values()) + [cell["output"]]:
                if signal[0] == "patch" and signal not in names:
                    claim(signal, f"{prefix}n{len(names)}")
        self.net_names = names

    def net_of(self, signal, instance=None, pin=None):
        if signal[0] == "base":
            return signal[1]
        if signal[0] == "tie":
            return self.tie_net(instance, pin, signal[1])
        return self.net_names[signal]

    def build_patch(self):
        self.name_nets()
        entries = []
        registers = []
        kept = []
        for index, cell in enumerate(self.cells):
            instance, option = self.chosen[index]
            kind, mapping = cell["options"][option]
            master = self.masters[self.base.masters[instance]]
            pins = {}
            for spare_pin, source in mapping.items():
                if isinstance(source, int):
                    pins[spare_pin] = self.tie_net(instance, spare_pin, source)
                else:
                    pins[spare_pin] = self.net_of(cell["inputs"][source], instance, spare_pin)
            pins[self.spares.output[instance]] = self.net_of(cell["output"])
            entry = {"instance": instance, "master": master.name, "kind": kind, "function": cell["gate"],
                     "pins": pins}
            entries.append(entry)
            if cell.get("kept"):
                kept.append({"instance": instance, "endpoint": display(cell["kept"]), "pin": "A2",
                             "net": pins["A2"], "value": cell["inputs"]["A2"][1]})
            if cell.get("register"):
                point = self.layout.point(("cell", instance))
                nearest = self.nearest_register(point)
                nearest_pins = self.base.instances.get(nearest, {})
                registers.append({"instance": instance, "rtl_name": display(cell["register"]), "clock": "leaf",
                                  "scan": "stitch", "clock_net": nearest_pins.get("CLK"),
                                  "scan_enable_net": nearest_pins.get("SE"), "nearest_register": nearest})
        reconnect = []
        changed = []
        for key, signal in self.drive.items():
            if key in self.new_registers:
                continue
            kind, name, pin = self.endpoint_pin(key)
            if signal[0] == "tie":
                net = self.nearest_tie(self.layout.point((kind, name)), signal[1])
            else:
                net = self.net_of(signal)
            if kind == "port":
                old = name
                reconnect.append({"port": name, "net": net})
            else:
                old = self.base.instances[name].get(pin)
                reconnect.append({"instance": name, "pin": pin, "net": net})
            changed.append({"name": display(key), "kind": {"reg": "register", "out": "port", "box": "pin"}[key[:3]],
                            "instance": name, "pin": pin, "old_net": old, "net": net, "change": "function"})
        for register in registers:
            changed.append({"name": register["rtl_name"], "kind": "register", "instance": register["instance"],
                            "pin": "D", "old_net": None, "net": next(entry["pins"]["D"] for entry in entries
                                                                    if entry["instance"] == register["instance"]),
                            "change": "new"})
        entries.extend(self.tie_cells)
        cuts = []
        for net, cut in sorted(self.cuts.items()):
            if cut[0] == "base":
                cuts.append({"new_net": net, "base_net": cut[1], "inverted": cut[2]})
        self.patch = {
            "cells": entries,
            "nets_new": sorted(list(self.net_names.values()) + list(self.created_ties)),
            "reconnect": reconnect,
            "registers": registers,
            "inherited_registers": self.inherited,
            "endpoints": changed,
            "kept_ties": kept,
            "cut_points": cuts,
        }
        return self.patch

    # proof of the patched base against the new netlist

    def check(self, patch, patched_path):
        patched = apply_patch(self.base, patch, self.masters)
        write_verilog(patched, patched_path)
        again = read_verilog(patched_path, self.masters, self.options.top)
        renames = dict(self.base_renames)
        renames.update({register["instance"]: "reg:" + register["rtl_name"] for register in patch["registers"]})
        model = Model(again, self.masters, self.constants, renames, self.options.ignore_port, tag="patched")
        missing = [key for key in self.new_model.endpoints if key not in model.endpoints]
        if missing:
            raise PatchError(f"the patched netlist lacks {len(missing)} endpoints of the new one, "
                             f"such as {display(missing[0])}")
        values = self.simulator.run(model)
        keys = list(self.new_model.endpoints)
        simulated = [key for key in keys
                     if not numpy.array_equal(self.simulator.endpoint(model, values, key),
                                              self.simulator.endpoint(self.new_model, self.new_values, key))]
        names = {f"o{index}": key for index, key in enumerate(keys)}
        pairs = [(name, ("endpoint", key), ("endpoint", key)) for name, key in names.items() if key not in simulated]
        failed = prove_pairs(pairs, model, self.new_model, self.namer, self.work, "check", self.options.seconds,
                             self.log, self.refuter(model, self.new_model))
        differ = simulated + [names[name] for name in failed]
        counts = {"registers": 0, "ports": 0, "pins": 0}
        for key in keys:
            counts[{"reg": "registers", "out": "ports", "box": "pins"}[key[:3]]] += 1
        return {"endpoints": len(keys), "differ": [display(key) for key in differ], **counts,
                "simulation_differ": len(simulated), "proof_differ": len(failed)}


def apply_patch(netlist, patch, masters):
    patched = Netlist(netlist.name)
    patched.ports = list(netlist.ports)
    patched.directions = dict(netlist.directions)
    patched.ranges = dict(netlist.ranges)
    patched.wires = dict(netlist.wires)
    patched.masters = dict(netlist.masters)
    patched.instances = {instance: dict(pins) for instance, pins in netlist.instances.items()}
    patched.assigns = list(netlist.assigns)
    for cell in patch["cells"]:
        instance = cell["instance"]
        if instance not in patched.instances:
            raise PatchError(f"no spare {instance} in the base netlist")
        if patched.masters[instance] != cell["master"]:
            raise PatchError(f"{instance} is a {patched.masters[instance]}, not a {cell['master']}")
        patched.instances[instance].update(cell["pins"])
    for item in patch["reconnect"]:
        if "port" in item:
            port, fresh = item["port"], item["port"] + "_eco_base"
            for pins in patched.instances.values():
                for pin, net in pins.items():
                    if net == port:
                        pins[pin] = fresh
            patched.assigns = [(fresh if left == port else left, fresh if right == port else right)
                               for left, right in patched.assigns]
            patched.assigns.append((port, item["net"]))
        else:
            patched.instances[item["instance"]][item["pin"]] = item["net"]
    for register in patch["registers"]:
        pins = patched.instances[register["instance"]]
        # The layout stage clocks and stitches the new flop, so the check gives it the clock and scan enable
        # of its nearest register.
        if register.get("clock_net"):
            pins["CLK"] = register["clock_net"]
        pins["SE"] = register.get("scan_enable_net") or "1'b0"
    return patched


# report

def cell_distances(engine, patch):
    owners = {}
    for entry in patch["cells"]:
        master = engine.masters[entry["master"]]
        for pin, net in entry["pins"].items():
            owners.setdefault(net, []).append((entry["instance"], pin, master.directions.get(pin)))
    for item in patch["reconnect"]:
        owner = ("port", item["port"]) if "port" in item else ("cell", item["instance"])
        owners.setdefault(item["net"], []).append((owner, item.get("pin"), "endpoint"))
    rows = []
    for entry in patch["cells"]:
        instance = entry["instance"]
        point = engine.layout.point(("cell", instance))
        master = engine.masters[entry["master"]]
        drivers = []
        loads = []
        for pin, net in sorted(entry["pins"].items()):
            if master.directions.get(pin) == "output":
                for owner, other, direction in owners.get(net, []):
                    if owner != instance and direction in ("input", "endpoint"):
                        where = owner if isinstance(owner, tuple) else ("cell", owner)
                        loads.append(distance(point, engine.layout.point(where)))
            elif net in engine.spares.ties:
                drivers.append(distance(point, engine.layout.point(("cell", engine.spares.ties[net][1]))))
            elif net in patch["nets_new"]:
                source = next((owner for owner, other, direction in owners.get(net, []) if direction == "output"), None)
                drivers.append(distance(point, engine.layout.point(("cell", source))) if source else 0.0)
            else:
                drivers.append(min((distance(point, other) for other in engine.base_points(net)), default=0.0))
        rows.append((instance, entry["kind"], entry["function"], drivers, loads))
    return rows


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def write_report(path, engine, patch, proof):
    options = engine.options
    rows = cell_distances(engine, patch)
    kinds = {}
    for instance, kind, function, drivers, loads in rows:
        kinds[kind] = kinds.get(kind, 0) + 1
    lines = ["Metal-only patch", "================", ""]
    lines.append(f"The patch connects {len(patch['cells'])} spare cells "
                 f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}) of the base netlist "
                 f"``{os.path.basename(options.base_netlist)}`` so that it computes the function of "
                 f"``{os.path.basename(options.new_netlist)}``. It creates {len(patch['nets_new'])} nets and changes "
                 f"{len(patch['endpoints'])} endpoints. Distances are Manhattan, in um, between cell centres of "
                 f"the DEF. A base net is measured to its nearest pin and a tied pin to its tie cell.")
    lines += ["", "Endpoints", "---------", ""]
    endpoint_rows = [(item["name"], item["kind"], item["change"], item["old_net"] or "", item["net"])
                     for item in patch["endpoints"]]
    lines.append(table(("Endpoint", "Kind", "Change", "Base net", "Patch net"), endpoint_rows))
    lines += ["", "Spare cells", "-----------", ""]
    cell_rows = [(instance, kind, function, ", ".join(f"{value:.1f}" for value in drivers),
                  ", ".join(f"{value:.1f}" for value in loads))
                 for instance, kind, function, drivers, loads in rows]
    lines.append(table(("Spare", "Kind", "Function", "Drivers (um)", "Loads (um)"), cell_rows))
    critical = [key for key in engine.target if engine.is_critical(key)]
    if critical:
        lines += ["", "Critical endpoints", "------------------", ""]
        lines.append("Arrivals are in gate delays of the model, a base net at its level of gates from a register "
                     "or an input port. A late input reaches its endpoint through one spare gate.")
        lines.append("")
        late_cells = {cell["late"]: index for index, cell in enumerate(engine.cells) if cell.get("late")}
        critical_rows = []
        for key in critical:
            if key in late_cells:
                index = late_cells[key]
                late = engine.rectified[key][0]
                critical_rows.append((display(key), late, engine.levels.get(late, 0), engine.cells[index]["gate"],
                                      engine.chosen[index][0], f"{engine.arrival[key]:g}"))
            else:
                critical_rows.append((display(key), "", "", "mapped cone", "", f"{engine.arrival[key]:g}"))
        lines.append(table(("Endpoint", "Late input", "Level", "Gate", "Spare", "Arrival"), critical_rows))
    if patch["kept_ties"]:
        lines += ["", "Kept ties", "---------", ""]
        lines.append("These selections keep their constant on a spare tie net, so that a later metal change can "
                     "move the pin to the other tie net.")
        lines.append("")
        lines.append(table(("Endpoint", "Spare", "Pin", "Tie net", "Value"),
                           [(item["endpoint"], item["instance"], item["pin"], item["net"], item["value"])
                            for item in patch["kept_ties"]]))
    if patch["registers"]:
        lines += ["", "New registers", "-------------", ""]
        lines.append("The layout stage clocks each new flop from a leaf net near it and stitches it into a chain. "
                     "The check connects it to the clock and scan enable of the nearest register.")
        lines.append("")
        lines.append(table(("Register", "Spare", "Nearest register", "Clock net"),
                           [(item["rtl_name"], item["instance"], item["nearest_register"], item["clock_net"])
                            for item in patch["registers"]]))
    lines += ["", "Nets created", "------------", "", ", ".join(f"``{net}``" for net in patch["nets_new"])]
    lines += ["", "Proof", "-----", ""]
    proof_rows = [(name, value) for name, value in proof.items()]
    lines.append(table(("Step", "Result"), proof_rows))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-netlist", required=True)
    parser.add_argument("--new-netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="files or folders, the tile's view included")
    parser.add_argument("--lef", nargs="*", default=[], help="files or folders, for cell centres")
    parser.add_argument("--out")
    parser.add_argument("--report")
    parser.add_argument("--keep-tied", action="append", default=[],
                        help="endpoint whose constant selection stays on a tie net, such as u_ahb.hrdata[7:0]")
    parser.add_argument("--critical", action="append", default=[],
                        help="endpoints whose late input goes through one gate and whose cones are placed first")
    parser.add_argument("--critical-weight", type=float, default=4.0)
    parser.add_argument("--constant", action="append", default=None, help="input held constant, NAME=0|1")
    parser.add_argument("--ignore-port", action="append", default=None)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--net-prefix", default="eco_")
    parser.add_argument("--max-fanout", type=int, default=12)
    parser.add_argument("--tie-reach", type=float, default=10.0,
                        help="um from a tie cell within which a constant pin joins its net")
    parser.add_argument("--no-rectify", action="append", default=[],
                        help="endpoint that keeps its cone from the cut points, never rewritten on its base net")
    parser.add_argument("--rectify-width", type=int, default=60,
                        help="signals tried beside an endpoint's base net, at most three at a time")
    parser.add_argument("--late-levels", type=int, default=2,
                        help="gate levels by which a cut input of a new critical register must lead the others "
                             "to be taken as late")
    parser.add_argument("--base-patch", help="the patch that made the base, when the base is itself a metal change: "
                        "its registers made from spare flops are paired by their RTL names")
    parser.add_argument("--top", default="sw_cluster")
    parser.add_argument("--words", type=int, default=512, help="64-pattern words of random simulation")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--seconds", type=int, default=900, help="time limit of one proof")
    parser.add_argument("--work")
    parser.add_argument("--patched-netlist")
    parser.add_argument("--check-patch", help="prove a given patch instead of finding one")
    options = parser.parse_args()
    if not options.out and not options.check_patch:
        parser.error("--out is needed unless --check-patch is given")
    options.constant = options.constant if options.constant is not None else ["scan_en=0"]
    options.ignore_port = options.ignore_port if options.ignore_port is not None else ["scan_out*"]
    folder = os.path.dirname(os.path.abspath(options.out or options.check_patch))
    options.work = options.work or os.path.join(folder, "eco_work")
    options.patched_netlist = options.patched_netlist or os.path.join(folder, "patched.v")
    return options


def main():
    options = arguments()

    def log(message):
        print(message, flush=True)

    engine = Engine(options, log)
    try:
        engine.load()
        if options.check_patch:
            with open(options.check_patch) as handle:
                patch = json.load(handle)
            result = engine.check(patch, options.patched_netlist)
            if result["differ"]:
                print(f"PATCH CHECK FAIL: {len(result['differ'])} of {result['endpoints']} endpoints differ "
                      f"from the new netlist: {', '.join(result['differ'][:10])}")
                return 1
            print(f"PATCH CHECK PASS: {result['endpoints']} endpoints proved equal")
            return 0
        engine.compare()
        engine.find_cuts()
        engine.map_cone()
        engine.build_cells()
        engine.assign()
        engine.buffer()
        engine.check_late()
        patch = engine.build_patch()
        result = engine.check(patch, options.patched_netlist)
    except PatchError as error:
        print(f"ECO PATCH FAIL: {error}")
        return 1
    proof = {
        "endpoints compared": f"{len(engine.changed) + engine.proved_equal} paired, "
                              f"{engine.proved_equal} proved equal, {len(engine.changed)} changed",
        "new registers": ", ".join(display(key) for key in engine.new_registers) or "none",
        "cut points": f"{len(patch['cut_points'])} base nets proved equal to new-netlist nets",
        "patched against new": f"{result['endpoints'] - len(result['differ'])} of {result['endpoints']} endpoints "
                               f"proved equal ({result['registers']} registers, {result['ports']} ports, "
                               f"{result['pins']} tile pins)",
    }
    patch["proof"] = {"changed": len(engine.changed), "equal": engine.proved_equal,
                      "check_endpoints": result["endpoints"], "check_differ": result["differ"],
                      "patched_netlist": options.patched_netlist}
    with open(options.out, "w") as handle:
        json.dump(patch, handle, indent=1)
        handle.write("\n")
    if options.report:
        write_report(options.report, engine, patch, proof)
    if result["differ"]:
        print(f"ECO PATCH FAIL: the patched base differs from the new netlist at "
              f"{', '.join(result['differ'][:10])}")
        return 1
    print(f"ECO PATCH PASS: {len(patch['cells'])} spare cells, {len(patch['nets_new'])} new nets, "
          f"{len(patch['endpoints'])} endpoints, patched base proved equal at {result['endpoints']} endpoints")
    return 0


if __name__ == "__main__":
    sys.exit(main())
