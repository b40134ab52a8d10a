#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import os
import re
import subprocess
import sys

# Rows narrower than the tap step beside a macro get no tap, so they hold no
# logic (specification, Floorplan, Cluster).
TAP_ROW_MIN_UM = 14.0

# The core is rounded to whole site and row steps, which moves the figure by
# well under one point (specification, Floorplan, Tile).
UTILIZATION_TOLERANCE = 0.01

CHANNEL_LIMIT_UM = 12.0
CHAIN_LIMIT = 600

# about twice as wide as tall, derived as 1.96 (specification, Floorplan, Cluster)
ASPECT_RANGE = (1.8, 2.2)
TOP_LAYER = {"sw_tile": "M6", "sw_cluster": "M7"}
CHAIN_COUNT = {"sw_tile": 16, "sw_cluster": 12}
STD_CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef"]
RAM_LEF = "fakeram7_128x64.lef"
RAM_MASTER = "fakeram7_128x64"
FEEDTHROUGH = re.compile(r"^(BUF|HB\d|INV)")
SCAN_FLOP = re.compile(r"^SDFH")
TIE_CLASSES = ("CORE TIEHIGH", "CORE TIELOW")
PLAIN_FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = False

    def line(self, rule, passed, text):
        if not passed:
            self.failed = True
        print(f"{'PASS' if passed else 'FAIL'}  {rule:<18} {text}", flush=True)

    def run(self, rule, function, *args):
        try:
            passed, text = function(*args)
        except CheckError as error:
            passed, text = False, str(error)
        except Exception as error:
            passed, text = False, f"check crashed: {type(error).__name__}: {error}"
        self.line(rule, passed, text)


# config

def read_config(path, names):
    if not os.path.isfile(path):
        raise CheckError(f"no config {path}")
    rule = 'print-%: ; @echo "$*=$($*)"'
    command = ["make", "-s", "--no-print-directory", "-f", os.path.abspath(path), "--eval", rule]
    command += [f"print-{name}" for name in names]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    if result.returncode:
        raise CheckError(f"make could not read {path}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        values[name] = value.strip()
    for name in names:
        if name not in values:
            raise CheckError(f"no value printed for {name} from {path}")
    return values


# lef

def read_lef(path, wanted_pins=False):
    if not os.path.isfile(path):
        raise CheckError(f"no LEF {path}")
    masters = {}
    current = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                current = {"class": "", "size": None, "pins": {}}
                masters[words[1]] = current
            elif current is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                current["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                current["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and wanted_pins:
                pin = words[1]
                current["pins"][pin] = {"use": "SIGNAL", "rects": []}
            elif words[0] == "USE" and pin is not None:
                current["pins"][pin]["use"] = words[1]
            elif words[0] == "RECT" and pin is not None:
                current["pins"][pin]["rects"].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] in masters:
                    current = None
    for name, master in masters.items():
        if master["size"] is None:
            raise CheckError(f"{path}: no SIZE for {name}")
    return masters


def platform_lef_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the platform LEFs cannot be found")
    return os.path.join(flow_home, "platforms", "asap7", "lef")


def read_library(tile_lef=None):
    directory = platform_lef_dir()
    library = {}
    for name in STD_CELL_LEFS:
        library.update(read_lef(os.path.join(directory, name)))
    library.update(read_lef(os.path.join(directory, RAM_LEF), wanted_pins=True))
    if tile_lef:
        library.update(read_lef(tile_lef))
    return library


def pin_edge(master):
    # the edge that every signal pin of the macro touches, in R0
    width, height = master["size"]
    edges = set()
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            if abs(x0) < 1e-6:
                edges.add("west")
            elif abs(x1 - width) < 1e-6:
                edges.add("east")
            elif abs(y0) < 1e-6:
                edges.add("south")
            elif abs(y1 - height) < 1e-6:
                edges.add("north")
            else:
                edges.add("inside")
    if len(edges) != 1:
        raise CheckError(f"macro signal pins on edges {sorted(edges)}, expected one edge")
    return edges.pop()


# def

TOP_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
                  "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY"}
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "SPECIALNETS", "REGIONS",
                    "GROUPS", "FILLS", "STYLES", "SCANCHAINS"}
READ_SECTIONS = {"COMPONENTS", "PINS", "BLOCKAGES", "NETS"}
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
RECT = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class Def:
    pass


def statements(text):
    for piece in text.split(";"):
        piece = piece.strip()
        if piece:
            yield piece


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF {path}")
    with open(path) as handle:
        text = handle.read()
    layout = Def()
    layout.path = path
    layout.rows = []
    layout.components = {}
    layout.pins = {}
    layout.blockages = []
    layout.nets = {}
    layout.units = None
    layout.die = None
    sections = set()

    position = 0
    length = len(text)
    keyword_pattern = re.compile(r"\s*(\S+)")
    while position < length:
        match = keyword_pattern.match(text, position)
        if not match:
            break
        keyword = match.group(1)
        if keyword.startswith("#"):
            position = text.index("\n", match.end()) + 1 if "\n" in text[match.end():] else length
            continue
        if keyword == "END" and text.startswith("DESIGN", match.end() + 1):
            sections.add("END DESIGN")
            break
        if keyword in SKIPPED_SECTIONS or keyword in READ_SECTIONS:
            end_match = re.compile(r"^\s*END\s+" + keyword + r"\b", re.M).search(text, match.end())
            if not end_match:
                raise CheckError(f"{path}: {keyword} has no END")
            header_end = text.index(";", match.end()) + 1
            body = text[header_end:end_match.start()]
            if keyword in READ_SECTIONS:
                sections.add(keyword)
                read_section(layout, keyword, body)
            position = end_match.end()
            continue
        if keyword in TOP_STATEMENTS:
            end = text.index(";", match.end())
            read_statement(layout, text[match.start():end].split())
            position = end + 1
            continue
        line = text[match.start():text.find("\n", match.start())]
        raise CheckError(f"{path}: unparsed line: {line.strip()[:80]}")

    for needed in ("COMPONENTS", "PINS", "NETS", "END DESIGN"):
        if needed not in sections:
            raise CheckError(f"{path}: no {needed} section")
    if layout.units is None or layout.die is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    if not layout.rows:
        raise CheckError(f"{path}: no ROW")
    layout.has_blockage_section = "BLOCKAGES" in sections
    return layout


def read_statement(layout, words):
    if words[0] == "UNITS":
        layout.units = int(words[3])
    elif words[0] == "DIEAREA":
        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        if len(numbers) != 4:
            raise CheckError(f"DIEAREA is not a rectangle: {' '.join(words)}")
        layout.die = tuple(numbers)
    elif words[0] == "ROW":
        x, y = int(words[3]), int(words[4])
        count_x, count_y = int(words[7]), int(words[9])
        step_x = int(words[11]) if len(words) > 11 else 0
        layout.rows.append({"name": words[1], "site": words[2], "x": x, "y": y,
                            "orient": words[5], "count": count_x * count_y, "step": step_x})


def read_section(layout, keyword, body):
    for statement in statements(body):
        if not statement.startswith("-"):
            raise CheckError(f"{layout.path}: unparsed {keyword} statement: {statement[:80]}")
        if keyword == "COMPONENTS":
            words = statement.split()
            placement = PLACEMENT.search(statement)
            entry = {"master": words[2], "status": "UNPLACED", "x": 0, "y": 0, "orient": "N"}
            if placement:
                entry.update(status=placement.group(1), x=int(placement.group(2)),
                             y=int(placement.group(3)), orient=placement.group(4))
            elif "UNPLACED" not in words:
                raise CheckError(f"{layout.path}: unparsed component: {statement[:80]}")
            layout.components[words[1]] = entry
        elif keyword == "PINS":
            words = statement.split()
            entry = {"net": None, "direction": None, "use": "SIGNAL", "layer": None,
                     "rect": None, "x": None, "y": None, "orient": "N"}
            for index, word in enumerate(words[:-1]):
                if word == "NET":
                    entry["net"] = words[index + 1]
                elif word == "DIRECTION":
                    entry["direction"] = words[index + 1]
                elif word == "USE":
                    entry["use"] = words[index + 1]
                elif word == "LAYER" and entry["layer"] is None:
                    entry["layer"] = words[index + 1]
                    numbers = re.findall(r"-?\d+", " ".join(words[index + 2:index + 12]))
                    entry["rect"] = tuple(int(value) for value in numbers[:4])
            placement = PLACEMENT.search(statement)
            if placement:
                entry.update(x=int(placement.group(2)), y=int(placement.group(3)),
                             orient=placement.group(4))
            layout.pins[words[1]] = entry
        elif keyword == "BLOCKAGES":
            kind = statement.split()[1]
            for rect in RECT.findall(statement):
                layout.blockages.append((kind, tuple(int(value) for value in rect)))
        elif keyword == "NETS":
            words = statement.split(None, 2)
            name = words[1]
            rest = words[2] if len(words) > 2 else ""
            plus = rest.find("+")
            connections = rest if plus < 0 else rest[:plus]
            layout.nets[name] = CONNECTION.findall(connections)


def micron(layout, value):
    return value / layout.units


def component_box(layout, library, name):
    entry = layout.components[name]
    master = library.get(entry["master"])
    if master is None:
        raise CheckError(f"master {entry['master']} of {name} is in no LEF")
    width, height = (round(size * layout.units) for size in master["size"])
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)


def core_box(layout, library):
    # the core is the hull of the rows, which the halos only cut into
    x0 = min(row["x"] for row in layout.rows)
    y0 = min(row["y"] for row in layout.rows)
    x1 = y1 = None
    for row in layout.rows:
        site_height = None
        for master in library.values():
            if master["class"].startswith("CORE"):
                site_height = round(master["size"][1] * layout.units)
                break
        right = row["x"] + row["count"] * row["step"]
        top = row["y"] + site_height
        x1 = right if x1 is None else max(x1, right)
        y1 = top if y1 is None else max(y1, top)
    return (x0, y0, x1, y1)


def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, dx, dy):
    return (box[0] - dx, box[1] - dy, box[2] + dx, box[3] + dy)


def std_cells(layout, library, physical=False):
    for name, entry in layout.components.items():
        master = library.get(entry["master"])
        if master is None:
            raise CheckError(f"master {entry['master']} of {name} is in no LEF")
        kind = master["class"]
        if not kind.startswith("CORE"):
            continue
        if not physical and kind in ("CORE SPACER", "CORE WELLTAP"):
            continue
        yield name, entry


def blocks(layout, library):
    for name, entry in layout.components.items():
        master = library.get(entry["master"])
        if master is None:
            raise CheckError(f"master {entry['master']} of {name} is in no LEF")
        if master["class"].startswith("BLOCK"):
            yield name, entry


# netlist connectivity

class Netlist:
    def __init__(self, layout):
        self.layout = layout
        self.net_of = {}
        for net, connections in layout.nets.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net

    def master(self, instance):
        return self.layout.components[instance]["master"]

    def loads(self, net):
        # endpoints reached from the net through buffers and inverters
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.layout.nets.get(current, []):
                if instance == "PIN":
                    direction = self.layout.pins.get(pin, {}).get("direction")
                    if direction == "OUTPUT" and pin.startswith("scan_out"):
                        found.append((instance, pin))
                    continue
                if instance not in self.layout.components:
                    continue
                master = self.master(instance)
                if FEEDTHROUGH.match(master) and pin == "A":
                    output = self.net_of.get((instance, "Y"))
                    if output:
                        pending.append(output)
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append((instance, pin))
                elif master == "sw_tile" and pin.startswith("scan_in"):
                    found.append((instance, pin))
        return found

    def trace(self, start_net, limit):
        # flops of one chain in order, and the endpoint it reaches
        flops = []
        net = start_net
        while True:
            loads = self.loads(net)
            if len(loads) != 1:
                names = ", ".join(f"{instance}/{pin}" for instance, pin in loads[:3]) or "nothing"
                raise CheckError(f"net {net} reaches {len(loads)} chain endpoints ({names})")
            instance, pin = loads[0]
            if instance == "PIN" or not SCAN_FLOP.match(self.master(instance)):
                return flops, (instance, pin)
            flops.append(instance)
            if len(flops) > limit:
                raise CheckError(f"chain from {start_net} runs past {limit} flops without an end")
            net = self.net_of.get((instance, "QN"))
            if net is None:
                raise CheckError(f"QN of {instance} is on no net")


def port_net(layout, name):
    pin = layout.pins.get(name)
    if pin is None:
        raise CheckError(f"no port {name}")
    if not pin["net"]:
        raise CheckError(f"port {name} is on no net")
    return pin["net"]


def bus(layout, base):
    indices = {}
    for name in layout.pins:
        match = re.fullmatch(re.escape(base) + r"\[(\d+)\]", name)
        if match:
            indices[int(match.group(1))] = name
    return indices


# rules

def utilization(layout, library, config):
    netlist_path = config["SYNTH_NETLIST_FILES"].split()[0] if config["SYNTH_NETLIST_FILES"] else ""
    if not os.path.isfile(netlist_path):
        raise CheckError(f"no synthesized netlist {netlist_path or '(unset)'}")
    scan_master = library.get("SDFHx1_ASAP7_75t_R")
    if scan_master is None:
        raise CheckError("SDFHx1_ASAP7_75t_R is in no LEF")
    scan_area = scan_master["size"][0] * scan_master["size"][1]

    # every plain flop is swapped for a scan flop right after the floorplan
    cell_area = macro_area = 0.0
    instance_line = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
    with open(netlist_path) as netlist:
        for line in netlist:
            match = instance_line.match(line)
            if not match:
                continue
            master = library.get(match.group(1))
            if master is None:
                raise CheckError(f"{netlist_path}: cell {match.group(1)} is in no LEF")
            size = master["size"][0] * master["size"][1]
            if master["class"].startswith("BLOCK"):
                macro_area += size
            elif match.group(1).startswith("DFFHQN"):
                cell_area += scan_area
            else:
                cell_area += size
    if cell_area == 0.0:
        raise CheckError(f"{netlist_path}: no cell instances read")
    core_area = area(core_box(layout, library)) / layout.units ** 2

    placed_cells = sum(area(component_box(layout, library, name))
                       for name, _ in std_cells(layout, library)) / layout.units ** 2
    placed_macros = sum(area(component_box(layout, library, name))
                        for name, _ in blocks(layout, library)) / layout.units ** 2
    return {"start": (cell_area + macro_area) / core_area, "placed": (placed_cells + placed_macros) / core_area,
            "cells": cell_area, "macros": macro_area, "core": core_area}


def check_utilization(layout, library, config, stage="placed"):
    target = float(config["TILE_UTILIZATION"])
    figures = utilization(layout, library, config)
    passed = abs(figures["start"] - target) <= UTILIZATION_TOLERANCE and target == 0.46
    return passed, (f"floorplan {100 * figures['start']:.2f}% (target 46% +- "
                    f"{100 * UTILIZATION_TOLERANCE:.0f} point, TILE_UTILIZATION {target:g}: "
                    f"{figures['cells']:.0f} um2 cells + {figures['macros']:.0f} um2 macros over "
                    f"{figures['core']:.0f} um2 core), {stage} {100 * figures['placed']:.2f}%")


def tile_grid(layout, library):
    tiles = sorted(blocks(layout, library), key=lambda item: (item[1]["y"], item[1]["x"]))
    tiles = [(name, entry) for name, entry in tiles if entry["master"] == "sw_tile"]
    if len(tiles) != 8:
        raise CheckError(f"{len(tiles)} sw_tile instances, expected 8")
    rows = {}
    for name, entry in tiles:
        rows.setdefault(entry["y"], []).append((name, component_box(layout, library, name)))
    if len(rows) != 2 or any(len(row) != 4 for row in rows.values()):
        shape = [len(row) for _, row in sorted(rows.items())]
        raise CheckError(f"tiles stand in rows of {shape}, expected two rows of four")
    return [sorted(row, key=lambda item: item[1][0]) for _, row in sorted(rows.items())]


def check_keepouts(layout, library, config, level):
    halo_x = round(float(config["MACRO_ROWS_HALO_X"]) * layout.units)
    halo_y = round(float(config["MACRO_ROWS_HALO_Y"]) * layout.units)
    halos = [(name, grow(component_box(layout, library, name), halo_x, halo_y))
             for name, _ in blocks(layout, library)]
    zones = list(halos)
    notes = []

    if level == "sw_cluster":
        # the vertical channels and side margins beside each tile row
        grid = tile_grid(layout, library)
        die = layout.die
        expected = []
        for row in grid:
            bottom, top = row[0][1][1], row[0][1][3]
            edges = [die[0]] + [value for _, box in row for value in (box[0], box[2])] + [die[2]]
            for left, right in zip(edges[0::2], edges[1::2]):
                if right > left:
                    expected.append((left, bottom, right, top))
        short = [box for box in expected if (box[2] - box[0]) / layout.units < TAP_ROW_MIN_UM]
        zones += [("channel", box) for box in short]
        found = sorted(rect for kind, rect in layout.blockages if kind == "PLACEMENT")
        missing = [box for box in short if box not in found]
        notes.append(f"{len(found)} placement blockages, {len(short)} expected")
        if missing:
            notes.append("missing over " + ", ".join(
                f"x {micron(layout, box[0]):.2f}-{micron(layout, box[2]):.2f} "
                f"y {micron(layout, box[1]):.2f}" for box in missing[:3]))
        blockages_ok = not missing
    else:
        # the tile makes no blockage: its halos cut the rows instead
        site_height = round(0.27 * layout.units)
        cut = 0
        for row in layout.rows:
            box = (row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + site_height)
            if any(overlaps(box, halo) for _, halo in halos):
                cut += 1
        notes.append(f"{cut} rows inside a macro halo")
        blockages_ok = cut == 0

    intruders = []
    for name, entry in std_cells(layout, library, physical=True):
        box = component_box(layout, library, name)
        for owner, zone in zones:
            if overlaps(box, zone):
                intruders.append((name, owner))
                break
    text = (f"{len(intruders)} cells in {len(halos)} macro halos "
            f"({halo_x / layout.units:g} x {halo_y / layout.units:g} um)")
    if level == "sw_cluster":
        text += f" or channels under {TAP_ROW_MIN_UM:g} um"
    if intruders:
        text += " e.g. " + ", ".join(f"{name} in {owner}" for name, owner in intruders[:3])
    return not intruders and blockages_ok, text + "; " + "; ".join(notes)


def pin_side(layout, name):
    pin = layout.pins[name]
    if pin["x"] is None:
        raise CheckError(f"port {name} is not placed")
    x0, y0, x1, y1 = layout.die
    tolerance = layout.units // 2
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    side, distance = min(distances.items(), key=lambda item: item[1])
    return side if distance <= tolerance else "inside"


def signal_pins(layout):
    return [name for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")]


def tile_side(name):
    for side in ("north", "east", "south", "west"):
        if name.startswith(side + "_"):
            return side
    if re.match(r"(config_|clk$|rst_n$|config_rst_n$|tile_id|scan_)", name):
        return "north"
    return None


def cluster_side(name):
    if re.match(r"(ingress|egress)\d", name):
        return "south"
    if re.match(r"(h[a-z]+|clk|rst_n|scan_en|scan_in|scan_out)(\[|$)", name):
        return "north"
    return None


def check_pin_sides(layout, level):
    rule = tile_side if level == "sw_tile" else cluster_side
    wrong = []
    counts = {}
    for name in signal_pins(layout):
        expected = rule(name)
        actual = pin_side(layout, name)
        counts[actual] = counts.get(actual, 0) + 1
        if expected is None:
            wrong.append(f"{name} has no edge in the specification")
        elif actual != expected:
            wrong.append(f"{name} on {actual}, expected {expected}")
    summary = ", ".join(f"{side} {count}" for side, count in sorted(counts.items()))
    text = f"{len(wrong)} ports off their edge ({summary})"
    if wrong:
        text += ": " + "; ".join(wrong[:3])
    return not wrong, text


def check_tile_alignment(layout):
    # straight links: outputs of one edge face the inputs of the opposite edge
    pairs = [("north_out_", "south_in_", "x"), ("north_in_", "south_out_", "x"),
             ("east_out_", "west_in_", "y"), ("east_in_", "west_out_", "y")]
    names = set(signal_pins(layout))
    checked = 0
    wrong = []
    for near, far, axis in pairs:
        for name in sorted(names):
            if not name.startswith(near):
                continue
            partner = far + name[len(near):]
            if partner not in names:
                wrong.append(f"{name} has no {partner}")
                continue
            checked += 1
            if layout.pins[name][axis] != layout.pins[partner][axis]:
                offset = micron(layout, layout.pins[name][axis] - layout.pins[partner][axis])
                wrong.append(f"{name} is {offset:+.3f} um in {axis} from {partner}")
    if not checked:
        raise CheckError("no mesh ports found")

    # Ring pins pair up at one x in the west quarter of the north edge, so a
    # ring hop spans one tile pitch (specification, Floorplan, Tile).
    width = layout.die[2] - layout.die[0]
    ring = [name for name in sorted(names) if name.startswith("config_in_")]
    if not ring:
        raise CheckError("no config_in_ ports")
    spread = []
    for name in ring:
        partner = "config_out_" + name[len("config_in_"):]
        if partner not in names:
            wrong.append(f"{name} has no {partner}")
            continue
        spread.append(abs(layout.pins[name]["x"] - layout.pins[partner]["x"]))
        for port in (name, partner):
            if layout.pins[port]["x"] - layout.die[0] > width / 4:
                wrong.append(f"{port} lies {micron(layout, layout.pins[port]['x']):.2f} um east, "
                             "outside the west quarter of the north edge")
    largest = max(spread) if spread else 0
    if largest > layout.units:
        wrong.append(f"a config_in/config_out pair is {micron(layout, largest):.3f} um apart")
    ring_east = max(layout.pins[name]["x"] for name in names if name.startswith("config_"))
    text = (f"{checked} facing pairs, {len(wrong)} misaligned; ring pairs within "
            f"{micron(layout, largest):.3f} um, east end at {micron(layout, ring_east):.2f} um")
    if wrong:
        text += ": " + "; ".join(wrong[:3])
    return not wrong, text


def check_pin_order(layout, order_path):
    if not os.path.isfile(order_path):
        raise CheckError(f"no pin order {order_path}")
    with open(order_path) as handle:
        rows = [row for row in csv.DictReader(line for line in handle if not line.startswith("#"))]
    if not rows or "port" not in rows[0] or "index" not in rows[0]:
        raise CheckError(f"{order_path} has no index and port columns")
    expected = [row["port"] for row in sorted(rows, key=lambda row: int(row["index"]))]
    south = [name for name in signal_pins(layout) if pin_side(layout, name) == "south"]
    actual = [name for name in sorted(south, key=lambda name: layout.pins[name]["x"])]
    if actual == expected:
        return True, f"{len(actual)} south pins in the order of {os.path.basename(order_path)}, channel 0 west"
    for index, (got, wanted) in enumerate(zip(actual, expected)):
        if got != wanted:
            return False, (f"{len(actual)} south pins against {len(expected)} listed; position {index} "
                           f"holds {got}, the list has {wanted}")
    return False, f"{len(actual)} south pins against {len(expected)} listed"


def check_orientation(layout, library, config, level):
    wrong = []
    counts = {}
    halo_x = float(config["MACRO_ROWS_HALO_X"])
    core = core_box(layout, library)
    boxes = {name: component_box(layout, library, name) for name, _ in blocks(layout, library)}
    narrowest = None
    for name, entry in blocks(layout, library):
        orient = entry["orient"]
        counts[(entry["master"], orient)] = counts.get((entry["master"], orient), 0) + 1
        if entry["master"] == "sw_tile":
            if orient != "N":
                wrong.append(f"{name} is {orient}, tiles are placed R0")
            continue
        if entry["master"] != RAM_MASTER:
            wrong.append(f"{name} is an unexpected macro {entry['master']}")
            continue
        if orient not in ("N", "FN"):
            wrong.append(f"{name} is {orient}, only R0 (N) and MY (FN) are allowed")
            continue

        # free width on the pin side up to the next macro or the core edge
        edge = pin_edge(library[RAM_MASTER])
        if edge not in ("west", "east"):
            raise CheckError(f"{RAM_MASTER} pins on its {edge} edge, expected west or east")
        facing = edge if orient == "N" else {"west": "east", "east": "west"}[edge]
        box = boxes[name]
        if facing == "west":
            limit = core[0]
            for other, other_box in boxes.items():
                if other != name and other_box[1] < box[3] and box[1] < other_box[3] and other_box[2] <= box[0]:
                    limit = max(limit, other_box[2] + round(halo_x * layout.units))
            gap = box[0] - limit
        else:
            limit = core[2]
            for other, other_box in boxes.items():
                if other != name and other_box[1] < box[3] and box[1] < other_box[3] and other_box[0] >= box[2]:
                    limit = min(limit, other_box[0] - round(halo_x * layout.units))
            gap = limit - box[2]
        channel = micron(layout, gap) - halo_x
        narrowest = channel if narrowest is None else min(narrowest, channel)
        if channel < TAP_ROW_MIN_UM:
            wrong.append(f"{name} ({orient}) faces {channel:.2f} um of rows on its {facing} pins, "
                         f"under {TAP_ROW_MIN_UM:g} um")
    if not counts:
        raise CheckError("no macros in the DEF")
    summary = ", ".join(f"{count} {master} {orient}" for (master, orient), count in sorted(counts.items()))
    text = summary
    if narrowest is not None:
        text += f"; narrowest logic channel on a pin side {narrowest:.2f} um"
    if wrong:
        text += ": " + "; ".join(wrong[:3])
    return not wrong, text


def check_channels(layout, library, config):
    setting = float(config["CLUSTER_CHANNEL"])
    grid = tile_grid(layout, library)
    across = [micron(layout, right[1][0] - left[1][2]) for row in grid for left, right in zip(row, row[1:])]
    up = [micron(layout, grid[1][column][1][1] - grid[0][column][1][3]) for column in range(4)]
    widest = max(across + up)
    passed = widest <= CHANNEL_LIMIT_UM and setting <= CHANNEL_LIMIT_UM and min(across + up) > 0
    return passed, (f"widest {widest:.3f} um (limit {CHANNEL_LIMIT_UM:g}); between columns "
                    f"{', '.join(f'{value:.3f}' for value in across)}; between rows "
                    f"{', '.join(f'{value:.3f}' for value in up)}; CLUSTER_CHANNEL {setting:g}")


def check_routing_layers(layout, config, level):
    # wires above the layer are measured by sign-off's routing check (top_layer)
    setting = config["MAX_ROUTING_LAYER"]
    target = TOP_LAYER[level]
    passed = setting == target
    return passed, f"MAX_ROUTING_LAYER {setting or '(unset)'} (target {target})"


def trace_chains(layout, level, first_chain, count):
    netlist = Netlist(layout)
    inputs = bus(layout, "scan_in")
    outputs = bus(layout, "scan_out")
    chains = {}
    problems = []
    for chain in range(first_chain, first_chain + count):
        if chain not in inputs or chain not in outputs:
            problems.append(f"chain {chain} has no scan_in/scan_out port")
            continue
        try:
            flops, end = netlist.trace(port_net(layout, inputs[chain]), 10 * CHAIN_LIMIT)
        except CheckError as error:
            problems.append(f"chain {chain}: {error}")
            continue
        if end != ("PIN", outputs[chain]):
            owner = end[0] if end[0] != "PIN" else "port"
            problems.append(f"chain {chain} leaves through {owner}/{end[1]}, not {outputs[chain]}"
                            + (" (crosses into a tile)" if owner.startswith("u_tile") else ""))
            continue
        chains[chain] = flops
    return netlist, inputs, outputs, chains, problems


def clock_tied(layout, library, netlist, name):
    net = netlist.net_of.get((name, "CLK"))
    if net is None:
        return True
    for instance, pin in layout.nets.get(net, []):
        entry = layout.components.get(instance)
        if entry and library.get(entry["master"], {}).get("class") in TIE_CLASSES:
            return True
    return False


def chain_results(layout, library, config, level):
    if level == "sw_tile":
        first, count = 0, int(config["TILE_SCAN_CHAINS"])
    else:
        first, count = int(config["CLUSTER_FIRST_CHAIN"]), int(config["CLUSTER_SCAN_CHAINS"])
    problems = []
    if count != CHAIN_COUNT[level]:
        problems.append(f"the config asks for {count} chains, the specification for {CHAIN_COUNT[level]}")
    netlist, inputs, outputs, chains, traced_problems = trace_chains(layout, level, first, count)
    problems += traced_problems

    lengths = {chain: len(flops) for chain, flops in chains.items()}
    for chain, length in sorted(lengths.items()):
        if length > CHAIN_LIMIT:
            problems.append(f"chain {chain} holds {length} flops, over {CHAIN_LIMIT}")
    on_chain = {flop for flops in chains.values() for flop in flops}
    scan_flops = [name for name, entry in layout.components.items() if SCAN_FLOP.match(entry["master"])]

    # Spare flops with a tied clock are left out, because a metal change
    # clocks and stitches one only when it uses it. A clocked spare counts.
    prefix = config.get("SPARE_PREFIX", "")
    spares = {name for name in scan_flops
              if prefix and name.startswith(prefix) and clock_tied(layout, library, netlist, name)}
    scan_flops = [name for name in scan_flops if name not in spares]
    loose = [name for name in scan_flops if name not in on_chain]
    if loose and not problems:
        problems.append(f"{len(loose)} scan flops on no chain, e.g. {loose[0]}")
    plain = [name for name, entry in layout.components.items()
             if PLAIN_FLOP.match(entry["master"]) and not SCAN_FLOP.match(entry["master"])]
    allowed = config.get("CLUSTER_SCAN_SKIP", "").split()
    unscanned = [name for name in plain if not any(fnmatch.fnmatchcase(name, pattern) for pattern in allowed)]
    if unscanned:
        problems.append(f"{len(unscanned)} flops are not scan flops, e.g. {unscanned[0]}")

    if level == "sw_cluster":
        # the tiles' chains pass through the top untouched, chain 16t+c into tile t
        tile_chains = 0
        for chain in range(0, first):
            tile, bit = divmod(chain, 16)
            owner = f"u_tile{tile}"
            try:
                if chain not in inputs or chain not in outputs:
                    raise CheckError("no scan_in/scan_out port")
                loads = netlist.loads(port_net(layout, inputs[chain]))
                if loads != [(owner, f"scan_in[{bit}]")]:
                    raise CheckError(f"scan_in reaches {loads[:2]}, not {owner}/scan_in[{bit}]")
                tile_net = netlist.net_of.get((owner, f"scan_out[{bit}]"))
                if tile_net is None:
                    raise CheckError(f"{owner}/scan_out[{bit}] is on no net")
                loads = netlist.loads(tile_net)
                if loads != [("PIN", outputs[chain])]:
                    raise CheckError(f"{owner}/scan_out[{bit}] reaches {loads[:2]}, not {outputs[chain]}")
                tile_chains += 1
            except CheckError as error:
                problems.append(f"tile chain {chain}: {error}")

    figures = {"count": count, "traced": len(chains), "shortest": min(lengths.values()) if lengths else 0,
               "longest": max(lengths.values()) if lengths else 0, "on_chain": len(on_chain),
               "scan_flops": len(scan_flops), "spares": len(spares), "plain": len(plain)}
    if level == "sw_cluster":
        figures["tile_chains"] = tile_chains
        figures["tile_chain_count"] = first
    return problems, figures


def check_chains(layout, library, config, level):
    problems, figures = chain_results(layout, library, config, level)
    text = (f"{figures['traced']} of {figures['count']} chains traced, {figures['shortest']} to "
            f"{figures['longest']} flops (limit {CHAIN_LIMIT}), {figures['on_chain']} of "
            f"{figures['scan_flops']} scan flops, {figures['spares']} spare flops left out, "
            f"{figures['plain']} plain flops")
    if level == "sw_cluster":
        text += f", {figures['tile_chains']} of {figures['tile_chain_count']} tile chains each into its own tile"
    if problems:
        text += ": " + "; ".join(problems[:3])
    return not problems, text


def check_aspect(layout):
    width = micron(layout, layout.die[2] - layout.die[0])
    height = micron(layout, layout.die[3] - layout.die[1])
    ratio = width / height
    low, high = ASPECT_RANGE
    return low <= ratio <= high, f"{width:.3f} x {height:.3f} um, aspect {ratio:.3f} (range {low} to {high})"


CONFIG_NAMES = {
    "sw_tile": ["MAX_ROUTING_LAYER", "TILE_UTILIZATION", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y",
                "SYNTH_NETLIST_FILES", "TILE_SCAN_CHAINS", "TILE_SCAN_LENGTH", "SPARE_PREFIX"],
    "sw_cluster": ["MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "CLUSTER_CHANNEL",
                   "CLUSTER_FIRST_CHAIN", "CLUSTER_SCAN_CHAINS", "CLUSTER_SCAN_LENGTH", "CLUSTER_SCAN_SKIP", "TILE_LEF",
                   "SPARE_PREFIX"],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(CONFIG_NAMES))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pin-order", default=None)
    args = parser.parse_args()
    report = Report()

    try:
        config = read_config(args.config, CONFIG_NAMES[args.level])
        library = read_library(config.get("TILE_LEF") or None)
        layout = read_def(args.def_path)
    except (CheckError, OSError, ValueError, subprocess.SubprocessError) as error:
        report.line("inputs", False, str(error))
        return 1
    report.line("inputs", True, f"{args.def_path}: {len(layout.components)} components, "
                f"{len(layout.pins)} pins, {len(layout.nets)} nets")

    level = args.level
    length_name = "TILE_SCAN_LENGTH" if level == "sw_tile" else "CLUSTER_SCAN_LENGTH"
    if int(config[length_name]) > CHAIN_LIMIT:
        report.line("scan setting", False, f"{length_name} {config[length_name]} over {CHAIN_LIMIT}")
    if level == "sw_tile":
        report.run("utilization", check_utilization, layout, library, config)
    report.run("keep-outs", check_keepouts, layout, library, config, level)
    report.run("pin sides", check_pin_sides, layout, level)
    if level == "sw_tile":
        report.run("pin alignment", check_tile_alignment, layout)
    else:
        order = args.pin_order or os.path.join(os.path.dirname(os.path.abspath(args.config)),
                                               "..", "..", "doc", "pin_order.csv")
        report.run("pin order", check_pin_order, layout, os.path.normpath(order))
    report.run("macro orientation", check_orientation, layout, library, config, level)
    if level == "sw_cluster":
        report.run("channel width", check_channels, layout, library, config)
    report.run("routing layers", check_routing_layers, layout, config, level)
    report.run("scan chains", check_chains, layout, library, config, level)
    if level == "sw_cluster":
        report.run("outline aspect", check_aspect, layout)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
