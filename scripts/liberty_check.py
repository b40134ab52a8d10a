#!/usr/bin/env python3
"""Compare port arcs of a block's timing model with the routed block's own timing."""

import argparse
import bisect
import gzip
import os
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0}
ARC_TYPES = {"input": "setup_rising", "output": "rising_edge"}
ARC_TABLES = {("input", "rise"): "rise_constraint", ("input", "fall"): "fall_constraint",
              ("output", "rise"): "cell_rise", ("output", "fall"): "cell_fall"}
ARC_NAMES = {"input": "setup", "output": "clock to output"}


class CheckError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(text):
    words = tokens(text)
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(words):
        word = words[position]
        if word == "}":
            if len(stack) == 1:
                raise CheckError(f"unmatched '}}' at token {position}")
            stack.pop()
            position += 1
            continue
        following = words[position + 1] if position + 1 < len(words) else ""
        if following == ":":
            if position + 2 >= len(words):
                raise CheckError(f"attribute '{word}' has no value")
            stack[-1].attributes[word] = unquote(words[position + 2])
            position += 3
            if position < len(words) and words[position] == ";":
                position += 1
        elif following == "(":
            if ")" not in words[position:position + 4096]:
                raise CheckError(f"'{word} (' is not closed")
            close = words.index(")", position)
            arguments = [unquote(item) for item in words[position + 2:close] if item != ","]
            after = words[close + 1] if close + 1 < len(words) else ""
            if after == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes.setdefault(word, arguments)
                position = close + 2 if after == ";" else close + 1
        else:
            raise CheckError(f"cannot parse the statement at '{word} {following}'")
    if len(stack) != 1:
        raise CheckError("the file ends inside a group")
    return root


def numbers(values, what):
    try:
        return [float(value) for item in values for value in item.split(",") if value.strip()]
    except ValueError:
        raise CheckError(f"{what}: values that are not numbers") from None


def templates(library):
    found = {}
    for template in library.find("lu_table_template"):
        found[template.arguments[0]] = template
    return found


def interpolate(index, value):
    right = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
    left = right - 1
    return left, right, (value - index[left]) / (index[right] - index[left])


def lookup(table, library, conditions, what):
    values = numbers(table.attributes.get("values", []), what)
    if table.arguments == ["scalar"]:
        if len(values) != 1:
            raise CheckError(f"{what}: a scalar table with {len(values)} values")
        return values[0]
    template = templates(library).get(table.arguments[0] if table.arguments else "")
    if template is None:
        raise CheckError(f"{what}: no template {table.arguments}")
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        if variable not in conditions:
            raise CheckError(f"{what}: no routed value for the table variable {variable}")
        key = f"index_{number}"
        index = numbers(table.attributes.get(key, template.attributes.get(key, [])), what)
        if len(index) < 2 or index != sorted(index):
            raise CheckError(f"{what}: {key} is not an ascending list")
        axes.append((index, conditions[variable]))
    if not axes or "variable_3" in template.attributes:
        raise CheckError(f"{what}: template {table.arguments[0]} has {len(axes)} or more than two variables")
    columns = len(axes[1][0]) if len(axes) == 2 else 1
    if len(values) != len(axes[0][0]) * columns:
        raise CheckError(f"{what}: {len(values)} values for a table of {len(axes[0][0])} x {columns}")
    first = interpolate(*axes[0])
    if len(axes) == 1:
        left, right, share = first
        return values[left] + share * (values[right] - values[left])
    second = interpolate(*axes[1])
    result = 0.0
    for row, row_weight in ((first[0], 1 - first[2]), (first[1], first[2])):
        for column, column_weight in ((second[0], 1 - second[2]), (second[1], second[2])):
            result += row_weight * column_weight * values[row * columns + column]
    return result


def library_units(library):
    time = library.attributes.get("time_unit", "").replace(" ", "").lower()
    if time not in TIME_UNITS:
        raise CheckError(f"time unit '{time}' is not known")
    capacitance = library.attributes.get("capacitive_load_unit", [])
    if len(capacitance) != 2 or capacitance[1].lower() not in CAPACITANCE_UNITS:
        raise CheckError(f"capacitive load unit {capacitance} is not known")
    return TIME_UNITS[time], float(capacitance[0]) * CAPACITANCE_UNITS[capacitance[1].lower()]


def model_pins(path, cell_name):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        root = parse(handle.read())
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    cells = [cell for cell in library.find("cell") if cell.arguments == [cell_name]]
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells named {cell_name}")
    pins = {}
    for pin in cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]:
        for name in pin.arguments:
            pins[name] = pin
    return library, pins


def model_value(library, pins, units, clock, port, direction, transition, routed):
    what = f"model {port} {ARC_NAMES[direction]} {transition}"
    pin = pins.get(port)
    if pin is None:
        raise CheckError(f"{what}: no pin {port}")
    arcs = [timing for timing in pin.find("timing")
            if timing.attributes.get("timing_type") == ARC_TYPES[direction]
            and timing.attributes.get("related_pin") == clock]
    if not arcs:
        raise CheckError(f"{what}: no arc of type {ARC_TYPES[direction]} from {clock}")
    tables = [timing.find(ARC_TABLES[(direction, transition)]) for timing in arcs]
    if any(len(found) != 1 for found in tables):
        raise CheckError(f"{what}: an arc without exactly one {ARC_TABLES[(direction, transition)]} table")
    time_scale, capacitance_scale = units
    conditions = {"related_pin_transition": routed["clock_slew"] / time_scale}
    if direction == "input":
        conditions["constrained_pin_transition"] = routed["slew"] / time_scale
    else:
        conditions["input_net_transition"] = routed["clock_slew"] / time_scale
        conditions["total_output_net_capacitance"] = routed["load"] / capacitance_scale
    # With several arcs (the model writes an early and a late one), a timing
    # tool takes the largest for setup, and so does the comparison.
    return max(lookup(found[0], library, conditions, what) for found in tables) * time_scale


def routed_values(path, ports):
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 2 and fields[1] == "missing":
                raise CheckError(f"routed: the database has no port {fields[0]}")
            if len(fields) == 4 and fields[3] == "none":
                raise CheckError(f"routed: no timed path {'from' if fields[1] == 'input' else 'to'} "
                                 f"{fields[0]} ({fields[2]})")
            if len(fields) != 8 or fields[1] not in ARC_TYPES or fields[2] not in ("rise", "fall") \
                    or (fields[1] == "output") != bool(fields[4]):
                raise CheckError(f"{path} line {number}: cannot parse '{line.strip()}'")
            try:
                found[(fields[0], fields[2])] = {
                    "direction": fields[1], "value": float(fields[3]),
                    "load": float(fields[4]) if fields[4] else None,
                    "slew": float(fields[5]), "clock_slew": float(fields[6]), "other": fields[7]}
            except ValueError:
                raise CheckError(f"{path} line {number}: cannot parse '{line.strip()}'") from None
    for port in ports:
        for transition in ("rise", "fall"):
            if (port, transition) not in found:
                raise CheckError(f"routed: no {transition} arc of {port}")
    return found


def table(rows, title):
    header = ["Port", "Arc", "Model (ps)", "Routed (ps)", "Difference (ps)"]
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="Liberty timing model of the slow corner")
    parser.add_argument("--cell", default="sw_cluster", help="cell in the model")
    parser.add_argument("--clock", default="clk", help="clock pin of the arcs")
    parser.add_argument("--routed", required=True, help="results of the routed session")
    parser.add_argument("--rst", required=True, help="table to write")
    parser.add_argument("ports", nargs="+", help="ports to compare")
    arguments = parser.parse_args()

    if os.path.exists(arguments.rst):
        os.remove(arguments.rst)
    try:
        library, pins = model_pins(arguments.model, arguments.cell)
        units = library_units(library)
        routed = routed_values(arguments.routed, arguments.ports)
        rows = []
        for port in arguments.ports:
            for transition in ("rise", "fall"):
                arc = routed[(port, transition)]
                direction, value = arc["direction"], arc["value"]
                model = model_value(library, pins, units, arguments.clock, port, direction, transition, arc)
                rows.append([f"``{port}``", f"{ARC_NAMES[direction]}, {transition}",
                             f"{model:.1f}", f"{value:.1f}", f"{round(value - model, 1) + 0.0:+.1f}"])
    except (CheckError, OSError) as error:
        sys.exit(f"LIBERTY CHECK FAIL: {error}")

    loads = sorted({f"{arc['load']:.1f}" for arc in routed.values() if arc["load"] is not None})
    lines = [f".. generated by scripts/liberty_check.py from {arguments.model} and {arguments.routed}", ""]
    lines += ["Timing model against the routed top", "===================================", ""]
    lines += [
        "The model column is read from the slow corner's timing model at the slews",
        "that the routed top has at the clock and data pins and, for clock to output,",
        f"at the port's load ({', '.join(loads) or 'none'} fF). The routed column is timed on the routed",
        "database with its own parasitics and the func constraints at the slow corner,",
        "and the difference is the routed value less the model's. Setup is the data",
        "delay from the pin plus the register's setup time less the capture clock's",
        "latency. Clock to output is the arrival at the pin after the clock edge at the",
        "clock pin.",
        "",
        "The model's clock-to-output arcs carry no derate, because a timing tool applies",
        "its own late cell derate to them, while its setup arcs include the derate. The",
        "routed values also include the port drivers of the func constraints, which the",
        "model was written without.",
        "",
    ]
    lines += table(rows, f"Port arcs of ``{arguments.cell}`` at the slow corner")
    with open(arguments.rst, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    header = ["port", "arc", "model", "routed", "difference"]
    widths = [max(len(row[column].strip("`")) for row in [header] + rows) for column in range(5)]
    for row in [header] + rows:
        print("liberty: " + "  ".join(cell.strip("`").ljust(width) for cell, width in zip(row, widths)))
    print(f"LIBERTY CHECK PASS: {len(rows)} arcs read on both sides")
    return 0


if __name__ == "__main__":
    sys.exit(main())
