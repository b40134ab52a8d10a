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
ARCS = {
    "setup": ("input", "setup_rising", None, "setup"),
    "hold": ("input", "hold_rising", None, "hold"),
    "output_max": ("output", "rising_edge", False, "clock to output, max"),
    "output_min": ("output", "rising_edge", True, "clock to output, min"),
}
TABLES = {("input", "rise"): "rise_constraint", ("input", "fall"): "fall_constraint",
          ("output", "rise"): "cell_rise", ("output", "fall"): "cell_fall"}
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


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


def model_value(library, pins, units, clock, port, arc, transition, routed):
    direction, timing_type, early, name = ARCS[arc]
    what = f"model {port} {name}, {transition}"
    pin = pins.get(port)
    if pin is None:
        raise CheckError(f"{what}: no pin {port}")
    if pin.attributes.get("direction") != direction:
        raise CheckError(f"{what}: the pin is not an {direction}")
    # The model's early arcs are the groups with an sdf_cond, its late arcs
    # the others, and each kind must be there exactly once.
    arcs = [timing for timing in pin.find("timing")
            if timing.attributes.get("timing_type") == timing_type
            and timing.attributes.get("related_pin") == clock
            and (early is None or ("sdf_cond" in timing.attributes) == early)]
    if len(arcs) != 1:
        raise CheckError(f"{what}: {len(arcs)} arcs of type {timing_type} from {clock}")
    found = arcs[0].find(TABLES[(direction, transition)])
    if len(found) != 1:
        raise CheckError(f"{what}: not exactly one {TABLES[(direction, transition)]} table")
    time_scale, capacitance_scale = units
    conditions = {"related_pin_transition": routed["clock_slew"] / time_scale}
    if direction == "input":
        conditions["constrained_pin_transition"] = routed["slew"] / time_scale
    else:
        # A timing tool adds the model pin's own capacitance (the port's wire
        # inside the cluster) to the load on the port before the lookup.
        try:
            own = float(pin.attributes.get("capacitance", "0")) * capacitance_scale
        except ValueError:
            raise CheckError(f"{what}: the pin's capacitance is not a number") from None
        conditions["input_net_transition"] = routed["clock_slew"] / time_scale
        conditions["total_output_net_capacitance"] = (routed["load"] + own) / capacitance_scale
    return lookup(found[0], library, conditions, what) * time_scale


def routed_values(path, ports):
    found = {}
    adders = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "adder_ports":
                if adders is not None or len(fields) != 3 or not fields[1].isdigit():
                    raise CheckError(f"{path} line {number}: cannot parse '{line.strip()}'")
                adders = (int(fields[1]), tuple(name for name in fields[2].split(",") if name))
                continue
            if len(fields) == 2 and fields[1] == "missing":
                raise CheckError(f"{path}: the database has no port {fields[0]}")
            if len(fields) == 4 and fields[3] == "none":
                raise CheckError(f"{path}: no timed path for the {fields[1]} arc of {fields[0]} ({fields[2]})")
            if len(fields) != 8 or fields[1] not in ARCS or fields[2] not in ("rise", "fall") \
                    or (ARCS[fields[1]][0] == "output") != bool(fields[4]):
                raise CheckError(f"{path} line {number}: cannot parse '{line.strip()}'")
            try:
                found[(fields[0], fields[1], fields[2])] = {
                    "value": float(fields[3]), "load": float(fields[4]) if fields[4] else None,
                    "slew": float(fields[5]), "clock_slew": float(fields[6]), "other": fields[7]}
            except ValueError:
                raise CheckError(f"{path} line {number}: cannot parse '{line.strip()}'") from None
    for port in ports:
        arcs = {arc for (name, arc, transition) in found if name == port}
        if not arcs:
            raise CheckError(f"{path}: no arc of {port}")
        direction = ARCS[sorted(arcs)[0]][0]
        for arc in (arc for arc in ARCS if ARCS[arc][0] == direction):
            for transition in ("rise", "fall"):
                if (port, arc, transition) not in found:
                    raise CheckError(f"{path}: no {ARCS[arc][3]} arc of {port} ({transition})")
    if adders is None:
        raise CheckError(f"{path}: no list of the ports whose paths pass a full adder")
    for port in adders[1]:
        if port not in ports:
            raise CheckError(f"{path}: {port} has a path through a full adder but is not compared")
    return found, adders


def table(rows, title):
    header = ["Port", "Arc", "Model (ps)", "Routed (ps)", "Difference (ps)"]
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    return lines + [""]


def compare(corner, model_path, routed_path, arguments):
    library, pins = model_pins(model_path, arguments.cell)
    units = library_units(library)
    routed, adders = routed_values(routed_path, arguments.ports)
    rows = []
    for port in arguments.ports:
        for (name, arc, transition), values in routed.items():
            if name != port:
                continue
            model = model_value(library, pins, units, arguments.clock, port, arc, transition, values)
            difference = round(values["value"] - model, 1) + 0.0
            rows.append({"port": port, "arc": f"{ARCS[arc][3]}, {transition}", "model": model,
                         "routed": values["value"], "difference": difference, "load": values["load"],
                         "slew": values["slew"], "clock_slew": values["clock_slew"]})
    return rows, adders


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "MODEL", "ROUTED"),
                        help="corner, its Liberty timing model and the routed session's results")
    parser.add_argument("--cell", default="sw_cluster", help="cell in the model")
    parser.add_argument("--clock", default="clk", help="clock pin of the arcs")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, in ps")
    parser.add_argument("--waive", action="append", default=[], metavar="PORT",
                        help="port whose arcs are listed but not held to the tolerance")
    parser.add_argument("--rst", required=True, help="table to write")
    parser.add_argument("ports", nargs="+", help="ports to compare")
    arguments = parser.parse_args()

    if os.path.exists(arguments.rst):
        os.remove(arguments.rst)
    results = {}
    adders = {}
    try:
        for port in arguments.waive:
            if port not in arguments.ports:
                raise CheckError(f"the waived port {port} is not compared")
        for corner, model_path, routed_path in arguments.corner:
            if corner in results:
                raise CheckError(f"corner {corner} is given twice")
            results[corner], adders[corner] = compare(corner, model_path, routed_path, arguments)
        if len(set(adders.values())) != 1:
            raise CheckError("the corners' sessions found different ports through full adders")
    except (CheckError, OSError) as error:
        sys.exit(f"LIBERTY CHECK FAIL: {error}")

    outside = [(corner, row) for corner, rows in results.items() for row in rows
               if abs(row["difference"]) > arguments.tolerance]
    over = [(corner, row) for corner, row in outside if row["port"] not in arguments.waive]
    waived = [(corner, row) for corner, row in outside if row["port"] in arguments.waive]
    unneeded = [port for port in arguments.waive if not any(row["port"] == port for corner, row in waived)]
    loads = sorted({f"{row['load']:.1f}" for rows in results.values() for row in rows if row["load"] is not None})
    slews = sorted({f"{row[key]:.1f}" for rows in results.values() for row in rows for key in ("slew", "clock_slew")})
    sources = ", ".join(f"{model} and {routed}" for corner, model, routed in arguments.corner)
    lines = [f".. generated by scripts/liberty_check.py from {sources}", ""]
    lines += ["Timing model against the routed top", "===================================", ""]
    lines += [
        "Every arc of the model carries the derates of the cluster's constraints,",
        "early on the min arcs and late on the max arcs. The routed column is timed",
        "on the routed database with its own parasitics, under the func constraints",
        "as the model was written from them, without the port drivers, so that every",
        "arc starts at the pins. The model is read at the slews that the routed top",
        f"has at the pins ({', '.join(slews)} ps) and, for clock to output, at the",
        f"port's load ({', '.join(loads) or 'none'} fF) plus the model pin's own capacitance, as a",
        "timing tool reads it. The difference is the routed value less the model's,",
        f"and it may be at most {arguments.tolerance:.1f} ps.",
        "",
        "Setup is the data delay from the pin plus the register's setup time less the",
        "capture clock from the clk pin, and hold is the capture clock plus the hold",
        "time less the data delay, each the largest over the port's registers. Clock",
        "to output is the latest (max) or earliest (min) arrival at the pin after the",
        "clock edge at the clk pin.",
        "",
    ]
    adder_cells, adder_ports = next(iter(adders.values()))
    lines += [f"The routed top has {adder_cells} full adders, and {len(adder_ports)} ports have a path through "
              f"one of them ({', '.join(f'``{port}``' for port in adder_ports) or 'none'}). "
              "Each of these ports is compared.", ""]
    for corner, rows in results.items():
        cells = [[f"``{row['port']}``", row["arc"], f"{row['model']:.1f}", f"{row['routed']:.1f}",
                  f"{row['difference']:+.1f}"] for row in rows]
        lines += table(cells, f"Port arcs of ``{arguments.cell}`` at {CORNERS.get(corner, corner)}")
    if waived:
        lines += [f"The arcs of {', '.join(f'``{port}``' for port in arguments.waive)} are waived: "
                  f"{len(waived)} of them differ by more than {arguments.tolerance:.1f} ps.", ""]
    if over or unneeded:
        lines += [f"{len(over)} arcs differ by more than {arguments.tolerance:.1f} ps and "
                  f"{len(unneeded)} waivers are not needed, so the check failed.", ""]
    with open(arguments.rst, "w") as handle:
        handle.write("\n".join(lines))

    header = ["corner", "port", "arc", "model", "routed", "difference"]
    printed = [header] + [[corner, row["port"], row["arc"], f"{row['model']:.1f}", f"{row['routed']:.1f}",
                           f"{row['difference']:+.1f}"] for corner, rows in results.items() for row in rows]
    widths = [max(len(row[column]) for row in printed) for column in range(len(header))]
    for row in printed:
        print("liberty: " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    arcs = sum(len(rows) for rows in results.values())
    for corner, row in waived:
        print(f"liberty: waived, {corner} {row['port']} {row['arc']} differs by {row['difference']:+.1f} ps")
    for corner, row in over:
        print(f"liberty: {corner} {row['port']} {row['arc']} differs by {row['difference']:+.1f} ps")
    for port in unneeded:
        print(f"liberty: {port} is waived but every arc of it is within {arguments.tolerance:.1f} ps")
    if over or unneeded:
        print(f"LIBERTY CHECK FAIL: {len(over)} of {arcs} arcs differ by more than {arguments.tolerance:.1f} ps, "
              f"{len(unneeded)} waivers not needed")
        return 1
    held = [abs(row["difference"]) for rows in results.values() for row in rows if row["port"] not in arguments.waive]
    print(f"LIBERTY CHECK PASS: {arcs} arcs at {len(results)} corners, the largest difference "
          f"{max(held, default=0.0):.1f} ps (tolerance {arguments.tolerance:.1f} ps), {len(waived)} arcs waived")
    return 0


if __name__ == "__main__":
    sys.exit(main())
