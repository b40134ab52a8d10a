#!/usr/bin/env python3
import os
import re
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CHECK = os.path.join(ROOT, "scripts", "liberty_check.py")
HANDOFF = os.path.join(ROOT, "build", "handoff")
OUT = os.path.join(ROOT, "build", "checks", "liberty_negative")
CORNERS = ("slow", "typical", "fast")


def settings():
    rule = ("liberty-settings: ; @printf '%s\\n' '$(HANDOFF_LIBERTY_TOLERANCE)' "
            "'$(HANDOFF_LIBERTY_WAIVED)' '$(HANDOFF_LIBERTY_PORTS)'")
    result = subprocess.run(["make", "-s", "--no-print-directory", "-C", ROOT, "--eval", rule, "liberty-settings"],
                            capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or len(lines) != 3:
        raise RuntimeError(f"cannot read the hand-off's settings: {result.stderr.strip()}")
    return lines[0], lines[1].split(), lines[2].split()


def block(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise RuntimeError("a group is not closed")


def scale_late_output(text, port, factor):
    start = text.index(f'pin("{port}")')
    end = block(text, start)
    pin = text[start:end]
    groups = []
    position = 0
    while True:
        found = pin.find("timing()", position)
        if found < 0:
            break
        groups.append((found, block(pin, found)))
        position = groups[-1][1]
    late = [(first, last) for first, last in groups
            if "rising_edge" in pin[first:last] and "sdf_cond" not in pin[first:last]]
    if len(late) != 1:
        raise RuntimeError(f"{port} has {len(late)} late clock-to-output arcs")
    first, last = late[0]

    def scaled(match):
        values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) * factor:.2f}", match.group(2))
        return match.group(1) + values

    group = re.sub(r"(cell_(?:rise|fall)\(\w+\)\s*\{\s*values)(\(.*?\);)", scaled, pin[first:last], flags=re.S)
    return text[:start] + pin[:first] + group + pin[last:] + text[end:]


def shift_setup(text, port, amount):
    start = text.index(f'pin("{port}")')
    end = block(text, start)
    pin = text[start:end]
    first = pin.index("setup_rising")
    last = block(pin, pin.index("rise_constraint", first))
    values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) + amount:.2f}",
                    pin[pin.index("values", first):last])
    return text[:start] + pin[:pin.index("values", first)] + values + pin[last:] + text[end:]


def drop_line(text, port, arc):
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if not line.startswith(f"{port}\t{arc}\t")]
    if len(kept) == len(lines):
        raise RuntimeError(f"no {arc} line of {port}")
    return "".join(kept)


def adder_line(text, change):
    lines = text.splitlines(keepends=True)
    found = [number for number, line in enumerate(lines) if line.startswith("adder_ports\t")]
    if len(found) != 1:
        raise RuntimeError(f"{len(found)} adder lines")
    fields = lines[found[0]].rstrip("\n").split("\t")
    if change is None:
        del lines[found[0]]
    else:
        fields[2] = ",".join(filter(None, fields[2].split(",") + [change]))
        lines[found[0]] = "\t".join(fields) + "\n"
    return "".join(lines)


def write(name, text):
    path = os.path.join(OUT, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def run(tolerance, waived, ports, models, routed, extra=()):
    command = [sys.executable, CHECK, "--tolerance", tolerance, "--rst", os.path.join(OUT, "liberty_check.rst")]
    for corner in CORNERS:
        command += ["--corner", corner, models[corner], routed[corner]]
    for port in list(waived) + list(extra):
        command += ["--waive", port]
    result = subprocess.run(command + ports, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    os.makedirs(OUT, exist_ok=True)
    models = {corner: os.path.join(HANDOFF, f"sw_cluster_{corner}.lib") for corner in CORNERS}
    routed = {corner: os.path.join(HANDOFF, "logs", f"port_timing_{corner}.tsv") for corner in CORNERS}
    missing = [path for path in list(models.values()) + list(routed.values()) if not os.path.isfile(path)]
    if missing:
        print(f"BAD  no hand-off to damage, run make handoff first: {', '.join(missing)}")
        return 1
    tolerance, waived, ports = settings()
    with open(models["slow"]) as handle:
        slow_model = handle.read()
    with open(routed["slow"]) as handle:
        slow_routed = handle.read()

    # Each case damages one input at the slow corner and names a line that
    # the check must print.
    cases = [
        ("clock to output without its derate", "model",
         lambda: scale_late_output(slow_model, "hrdata[16]", 1 / 1.05),
         "hrdata[16] clock to output, max, rise differs by", ()),
        ("setup table 5 ps early", "model", lambda: shift_setup(slow_model, "haddr[7]", -5.0),
         "haddr[7] setup, rise differs by", ()),
        ("routed hold line missing", "routed", lambda: drop_line(slow_routed, "hwrite", "hold"),
         "no hold arc of hwrite", ()),
        ("port through an adder left out", "routed", lambda: adder_line(slow_routed, "hsel"),
         "hsel has a path through a full adder but is not compared", ()),
        ("list of ports through adders missing", "routed", lambda: adder_line(slow_routed, None),
         "no list of the ports whose paths pass a full adder", ()),
        ("waiver of a port that agrees", "none", lambda: None,
         "hresp is waived but every arc of it is within", ("hresp",)),
    ]

    results = []
    status, output = run(tolerance, waived, ports, models, routed)
    clean = status == 0 and "LIBERTY CHECK PASS" in output
    print(f"{'ok  ' if clean else 'BAD '} clean hand-off: {'passes' if clean else 'fails'}")
    if not clean:
        print(output)
    results.append(clean)

    for index, (name, kind, damage, expected, extra) in enumerate(cases):
        try:
            text = damage()
        except (RuntimeError, ValueError) as error:
            print(f"BAD  {name}: could not damage the copy: {error}")
            results.append(False)
            continue
        case_models, case_routed = dict(models), dict(routed)
        if kind == "model":
            case_models["slow"] = write(f"case{index}_slow.lib", text)
        elif kind == "routed":
            case_routed["slow"] = write(f"case{index}_slow.tsv", text)
        status, output = run(tolerance, waived, ports, case_models, case_routed, extra)
        good = status == 1 and "LIBERTY CHECK FAIL" in output and expected in output
        print(f"{'ok  ' if good else 'BAD '} {name}: expected a failure, exit {status}")
        if not good:
            print(output)
        results.append(good)

    print(f"{results.count(True)} of {len(results)} cases as expected")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
