#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

# Registers keep their RTL names through synthesis, and the gates between them
# do not. A gate belongs to the unit whose registers it feeds, or, when it
# feeds several units or none, to the unit whose registers feed it.
UNITS = [
    ("ingress skid buffers, vector", r"u_ingress\d_vector\."),
    ("ingress skid buffers, scalar", r"u_ingress\d_scalar\."),
    ("egress buffers and skid registers, vector", r"u_egress\d_vector\."),
    ("egress buffers and skid registers, scalar", r"u_egress\d_scalar\."),
    ("ring head and tail", r"u_ahb\.(ring_out_\w+|hrdata)[\[$]"),
    ("AHB slave", r"u_ahb\."),
    ("reset control", r"u_reset\."),
]
BLOCKS = {"sw_tile": "tiles (sw_tile)"}

# Tie cells for tile_id and the tied scan_out ports of the top's chains, which
# the layout stitches later, belong to no unit. Nor does the inverter on
# hresetn that both the slave and the reset control read.
OTHER = [
    ("other: tie cells", r"TIE(HI|LO)x\d+_ASAP7", "drives", None),
    ("other: scan_out ties", r"BUFx\d+\w*_ASAP7", "drives", r"scan_out\[\d+\]$"),
    ("other: hresetn inverter", r"INVx\d+\w*_ASAP7", "reads", r"hresetn$"),
]

LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVORS = ("RVT", "LVT", "SLVT")


class SizeError(Exception):
    pass


def read_liberty(platform):
    cells = {}
    paths = []
    for group in LIBRARY_GROUPS:
        for flavor in FLAVORS:
            found = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{flavor}_SS_nldm_2*.lib*")))
            if not found:
                raise SizeError(f"no {group} {flavor} library at the slow corner under {platform}")
            paths += found
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        headers = list(re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
        for index, header in enumerate(headers):
            end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
            body = text[header.end():end]
            area = re.search(r"\barea\s*:\s*([\d.]+)", body)
            if not area:
                raise SizeError(f"{path}: cell {header.group(1)} has no area")
            outputs = set()
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"\bdirection\s*:\s*(\w+)", body[pin.end():])
                if direction and direction.group(1) == "output":
                    outputs.add(pin.group(1))
            cells[header.group(1)] = {
                "area": float(area.group(1)),
                "flop": bool(re.search(r"\n\s*(ff|ff_bank)\s*\(", body)),
                "outputs": outputs,
            }
    return cells


def read_netlist(path):
    if not os.path.isfile(path):
        raise SizeError(f"{path}: no netlist")
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise SizeError(f"{path}: no module")
    body = module.group(3)

    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(bound) for bound in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            ports[name] = direction

    instances = []
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in statement.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            pins[pin] = [net.strip() for net in nets.strip().strip("{}").split(",") if net.strip()]
        instances.append({"cell": cell, "name": name.lstrip("\\"), "pins": pins})
    if not instances:
        raise SizeError(f"{path}: module {module.group(1)} has no instances")
    if re.search(r"^\s*assign\b", body, re.M):
        raise SizeError(f"{path}: assign statements are not read")
    return module.group(1), ports, instances


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def attribute(ports, instances, library):
    drivers = {}
    loads = defaultdict(list)
    for index, instance in enumerate(instances):
        outputs = library[instance["cell"]]["outputs"] if instance["cell"] in library else set()
        for pin, nets in instance["pins"].items():
            for net in nets:
                if instance["cell"] in BLOCKS:
                    loads[net].append(index)
                elif pin in outputs:
                    drivers[net] = index
                else:
                    loads[net].append(index)

    owner = {}
    for index, instance in enumerate(instances):
        if instance["cell"] in BLOCKS:
            owner[index] = BLOCKS[instance["cell"]]
        elif unit_of(instance["name"]):
            owner[index] = unit_of(instance["name"])
        elif library[instance["cell"]]["flop"]:
            raise SizeError(f"register {instance['name']} matches no unit")

    anchors = dict(owner)

    def cone(start, step):
        found = set()
        seen = {start}
        todo = [start]
        while todo:
            current = todo.pop()
            for neighbour in step(current):
                if neighbour in anchors:
                    found.add(anchors[neighbour])
                elif neighbour not in seen:
                    seen.add(neighbour)
                    todo.append(neighbour)
        return found - set(BLOCKS.values())

    def forward(index):
        instance = instances[index]
        outputs = library[instance["cell"]]["outputs"]
        return [load for pin, nets in instance["pins"].items() if pin in outputs for net in nets for load in loads[net]]

    def backward(index):
        instance = instances[index]
        outputs = library[instance["cell"]]["outputs"]
        return [drivers[net] for pin, nets in instance["pins"].items() if pin not in outputs
                for net in nets if net in drivers]

    unplaced = []
    gates = [index for index in range(len(instances)) if index not in owner]
    for index in gates:
        units = cone(index, forward)
        if len(units) != 1:
            units = cone(index, backward)
        if len(units) == 1:
            owner[index] = units.pop()
            continue
        instance = instances[index]
        outputs = library[instance["cell"]]["outputs"]
        ends = {"drives": [net for pin, nets in instance["pins"].items() if pin in outputs for net in nets],
                "reads": [net for pin, nets in instance["pins"].items() if pin not in outputs for net in nets]}
        for label, cell_pattern, side, port_pattern in OTHER:
            if re.match(cell_pattern, instance["cell"]) and (
                    port_pattern is None or ends[side] and all(re.match(port_pattern, net) and net in ports
                                                               for net in ends[side])):
                owner[index] = label
                break
        else:
            unplaced.append(f"{instance['cell']} {instance['name']} ({', '.join(sorted(units)) or 'no unit'})")
    if unplaced:
        raise SizeError(f"{len(unplaced)} cells belong to no unit: " + "; ".join(unplaced[:10]))
    return owner


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    arguments = parser.parse_args()

    try:
        top, ports, instances = read_netlist(arguments.netlist)
        library = read_liberty(arguments.platform)
        unknown = sorted({instance["cell"] for instance in instances} - set(library) - set(BLOCKS))
        if unknown:
            raise SizeError(f"cells with no Liberty: {', '.join(unknown)}")
        owner = attribute(ports, instances, library)
    except (SizeError, OSError) as error:
        print(f"unit size: {error}", file=sys.stderr)
        return 1

    rows = defaultdict(lambda: {"instances": set(), "flops": 0, "cells": 0, "area": 0.0})
    for index, instance in enumerate(instances):
        row = rows[owner[index]]
        if instance["cell"] in BLOCKS:
            row["instances"].add(instance["name"])
            continue
        entry = library[instance["cell"]]
        prefix = re.match(r"(u_[a-z]+\d?(_[a-z]+)?)\.", instance["name"])
        if prefix:
            row["instances"].add(prefix.group(1))
        row["cells"] += 1
        row["flops"] += entry["flop"]
        row["area"] += entry["area"]

    order = [unit for unit, _ in UNITS] + [label for label, _, _, _ in OTHER] + list(BLOCKS.values())
    table = [["Unit", "Instances", "Flops", "Cells", "Cell area (um2)"]]
    total = {"flops": 0, "cells": 0, "area": 0.0}
    for unit in dict.fromkeys(order):
        row = rows[unit]
        if unit in BLOCKS.values():
            table.append([unit, str(len(row["instances"])), "not counted", "not counted", "not counted"])
            continue
        for key in total:
            total[key] += row[key]
        table.append([unit, str(len(row["instances"]) or ""), f"{row['flops']:,}", f"{row['cells']:,}",
                      f"{row['area']:,.2f}"])
    table.append([f"{top} own logic", "", f"{total['flops']:,}", f"{total['cells']:,}", f"{total['area']:,.2f}"])

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for line in table:
        for position, value in enumerate(line):
            print(f"   {'*' if position == 0 else ' '} - {value}".rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
