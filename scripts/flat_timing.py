#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

CORNERS = {"slow": "SS", "fast": "FF"}
CELL_LIBRARIES = ["AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                  "OA_{vt}_{corner}_nldm_211120.lib.gz", "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
                  "SEQ_{vt}_{corner}_nldm_220123.lib"]
FLAVORS = ["RVT", "LVT", "SLVT"]

# path classes and the number of tile pairs that each must report
EXPECTED = {"mesh link": 20, "ring hop": 9, "adapter to tile": 16, "tile to adapter": 16}
CLASS_ORDER = ["mesh link", "ring hop", "adapter to tile", "tile to adapter", "top to tile",
               "tile to top", "port to tile", "tile to port"]
CHECKS = {"max": "setup", "min": "hold"}


def platform_files(platform, corner):
    lef = os.path.join(platform, "lef")
    lib = os.path.join(platform, "lib", "NLDM")
    lefs = [os.path.join(lef, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(lef, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("R", "L", "SL")]
    lefs.append(os.path.join(lef, "fakeram7_128x64.lef"))
    libraries = [os.path.join(lib, "asap7sc7p5t_" + name.format(vt=vt, corner=CORNERS[corner]))
                 for vt in FLAVORS for name in CELL_LIBRARIES]
    libraries.append(os.path.join(lib, "fakeram7_128x64.lib"))
    return lefs, libraries


def run_session(tool, script, work, mode, corner, inputs, extra_sdc):
    folder = os.path.join(work, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    results = os.path.join(folder, "results.tsv")
    if os.path.exists(results):
        os.remove(results)
    lefs, libraries = platform_files(inputs["platform"], corner)
    environment = dict(os.environ)
    environment.update({
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_RESULTS": results,
        "FLAT_LEFS": " ".join(lefs),
        "FLAT_LIBERTY": " ".join(libraries),
        "FLAT_TILE_NETLIST": inputs["tile_netlist"],
        "FLAT_CLUSTER_NETLIST": inputs["cluster_netlist"],
        "FLAT_TILE_SPEF": inputs["tile_spef"][corner],
        "FLAT_CLUSTER_SPEF": inputs["cluster_spef"][corner],
        "FLAT_SDC": inputs["sdc"],
        "FLAT_EXTRA_SDC": " ".join(extra_sdc),
        "CLUSTER_REFERENCE_PIN": inputs["reference"][(mode, corner)],
    })
    log = os.path.join(folder, "session.log")
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(tool) + [script], stdout=handle, stderr=subprocess.STDOUT,
                                env=environment).returncode
    return mode, corner, status, results, log


def parse(results):
    parsed = {"slack": [], "tns": {}, "unannotated": [], "annotation": None, "done": False,
              "untimed": 0, "arrival": {}, "problems": []}
    if not os.path.isfile(results):
        parsed["problems"].append("no results written")
        return parsed
    with open(results) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "slack" and len(fields) in (7, 8):
                    parsed["slack"].append({"class": fields[1], "pair": fields[2], "check": fields[3],
                                            "slack": float(fields[4]), "from": fields[5], "to": fields[6],
                                            "port": fields[7] if len(fields) == 8 else ""})
                elif kind == "tns" and len(fields) == 3:
                    parsed["tns"][fields[1]] = float(fields[2])
                elif kind == "annotation" and len(fields) == 3:
                    parsed["annotation"] = (int(fields[1]), int(fields[2]))
                elif kind == "unannotated" and len(fields) == 2:
                    parsed["unannotated"].append(fields[1])
                elif kind == "untimed" and len(fields) == 5:
                    parsed["untimed"] += 1
                elif kind == "arrival" and len(fields) == 6:
                    parsed["arrival"][fields[1]] = (int(fields[2]), float(fields[3]), float(fields[4]),
                                                    float(fields[5]))
                elif kind == "loaded" and len(fields) == 4:
                    pass
                elif kind == "done" and len(fields) == 2:
                    parsed["done"] = True
                else:
                    raise ValueError
            except ValueError:
                parsed["problems"].append(f"unparsed line {number}: {line.strip()[:120]}")
    if not parsed["done"]:
        parsed["problems"].append("the session did not finish")
    if parsed["annotation"] is None:
        parsed["problems"].append("no parasitic annotation count")
    elif parsed["annotation"][0]:
        parsed["problems"].append(f"{parsed['annotation'][0]} loaded drivers lack parasitics, "
                                  f"such as {', '.join(parsed['unannotated'][:3])}")
    if "top" not in parsed["arrival"] or len(parsed["arrival"]) != 9:
        parsed["problems"].append(f"clock arrival found for {len(parsed['arrival'])} levels, expected 9")
    for check in CHECKS:
        if check not in parsed["tns"]:
            parsed["problems"].append(f"no total negative slack for {CHECKS[check]}")
    return parsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-netlist", default="build/sw_tile/results/asap7/sw_tile/base/6_final.v")
    parser.add_argument("--cluster-netlist", default="build/sw_cluster/results/asap7/sw_cluster/base/6_final.v")
    parser.add_argument("--tile-spef", default="build/sw_tile/results/asap7/sw_tile/base/6_final.spef",
                        help="one extraction for both corners, as the layout flow writes it")
    parser.add_argument("--cluster-spef", default="build/sw_cluster/results/asap7/sw_cluster/base/6_final.spef")
    parser.add_argument("--tile-signoff", help="a sign-off OUT folder of the tile, in place of the flow's files")
    parser.add_argument("--cluster-signoff", help="a sign-off OUT folder of the top")
    parser.add_argument("--sdc", default="constraints/sw_cluster.sdc")
    parser.add_argument("--reference", default="build/signoff/sw_cluster/timing",
                        help="the top's sign-off timing folder, whose constraints name the port reference register")
    parser.add_argument("--extra-sdc", action="append", default=[])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--work", default="build/flat_timing")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--tool", default=os.environ.get("FLAT_TIMING_TOOL", ""),
                        help="timing session command, to which the Tcl script is appended")
    arguments = parser.parse_args()
    if not arguments.tool:
        print("flat timing: no timing tool command (FLAT_TIMING_TOOL)", file=sys.stderr)
        return 1

    # inputs of both levels
    inputs = {"platform": arguments.platform, "sdc": os.path.abspath(arguments.sdc)}
    levels = [("tile", arguments.tile_signoff, arguments.tile_netlist, arguments.tile_spef),
              ("cluster", arguments.cluster_signoff, arguments.cluster_netlist, arguments.cluster_spef)]
    for level, signoff, netlist, spef in levels:
        if signoff:
            inputs[f"{level}_netlist"] = os.path.join(signoff, "layout", "final.v")
            inputs[f"{level}_spef"] = {corner: os.path.join(signoff, "parasitics", f"{CORNERS[corner]}.spef")
                                       for corner in CORNERS}
        else:
            inputs[f"{level}_netlist"] = netlist
            inputs[f"{level}_spef"] = {corner: spef for corner in CORNERS}
    files = [inputs["sdc"], inputs["tile_netlist"], inputs["cluster_netlist"]] + arguments.extra_sdc
    for corner in arguments.corners:
        files += [inputs["tile_spef"][corner], inputs["cluster_spef"][corner]]
        lefs, libraries = platform_files(arguments.platform, corner)
        files += lefs + libraries
    # port budgets count from the register that the top's sign-off picked
    inputs["reference"] = {}
    for mode in arguments.modes:
        for corner in arguments.corners:
            effective = os.path.join(arguments.reference, mode, CORNERS[corner], "effective.sdc")
            found = None
            if os.path.isfile(effective):
                with open(effective) as handle:
                    found = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", handle.read())
            if not found:
                print(f"flat timing: no port reference register in {effective}", file=sys.stderr)
                return 1
            inputs["reference"][(mode, corner)] = found.group(1)
    missing = sorted(set(path for path in files if not os.path.isfile(path)))
    if missing:
        print("flat timing: cannot read " + ", ".join(missing), file=sys.stderr)
        return 1
    for key in ("tile_netlist", "cluster_netlist"):
        inputs[key] = os.path.abspath(inputs[key])
    for key in ("tile_spef", "cluster_spef"):
        inputs[key] = {corner: os.path.abspath(path) for corner, path in inputs[key].items()}
    extra_sdc = [os.path.abspath(path) for path in arguments.extra_sdc]

    # one session for each mode and corner
    script = os.path.abspath(os.path.join(os.path.dirname(__file__), "flat_timing.tcl"))
    sessions = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        finished = list(pool.map(lambda session: run_session(arguments.tool, script, arguments.work,
                                                             session[0], session[1], inputs, extra_sdc),
                                 sessions))

    failures = []
    table = {}
    summary = []
    arrivals = []
    for mode, corner, status, results, log in finished:
        scene = f"{mode} {corner}"
        parsed = parse(results)
        problems = list(parsed["problems"])
        if status != 0:
            problems.append(f"exit status {status}, see {log}")
            with open(log) as handle:
                problems += [line.strip() for line in handle if "ERROR" in line][:5]
        found = {}
        for entry in parsed["slack"]:
            key = (entry["class"], entry["pair"])
            slot = table.setdefault(key, {}).setdefault((mode, corner, entry["check"]), entry)
            if entry["slack"] < slot["slack"]:
                table[key][(mode, corner, entry["check"])] = entry
            found.setdefault(entry["class"], set()).add(entry["pair"])
            if entry["slack"] < 0:
                problems.append(f"{CHECKS[entry['check']]} slack {entry['slack']:.1f} ps on {entry['class']} "
                                f"{entry['pair']} ({entry['from']} to {entry['to']})")
        for name, count in EXPECTED.items():
            if status == 0 and len(found.get(name, ())) != count:
                problems.append(f"{len(found.get(name, ()))} {name} pairs timed, expected {count}")
        whole = {entry["check"]: entry for entry in parsed["slack"] if entry["class"] == "whole design"}
        row = [scene]
        for check in CHECKS:
            entry = whole.get(check)
            row.append(f"{entry['slack']:.1f}" if entry else "-")
            row.append(f"{parsed['tns'][check]:.1f}" if check in parsed["tns"] else "-")
        row.append("FAIL" if problems else "ok")
        summary.append(row)
        top = parsed["arrival"].get("top")
        tiles = [value[1] for level, value in parsed["arrival"].items() if level != "top"]
        if top and tiles:
            arrivals.append(f"{scene:<12} {top[1]:>8.1f} {top[2]:>8.1f} {top[3]:>8.1f}   {min(tiles):>8.1f} "
                            f"{max(tiles):>8.1f}   {top[1] - max(tiles):>6.1f} to {top[1] - min(tiles):.1f}")
        failures += [f"{scene}: {problem}" for problem in dict.fromkeys(problems)]

    # report
    lines = ["flat timing of sw_cluster with eight sw_tile copies",
             f"tile {inputs['tile_netlist']}", f"top {inputs['cluster_netlist']}"]
    for (mode, corner), pin in sorted(inputs["reference"].items()):
        lines.append(f"port reference in {mode} at {corner}: {pin}, as the top's sign-off picked it")
    for corner in arguments.corners:
        lines.append(f"parasitics at {corner}: tile {inputs['tile_spef'][corner]}, "
                     f"top {inputs['cluster_spef'][corner]}")
    if extra_sdc:
        lines.append(f"added constraints: {' '.join(extra_sdc)}")
    lines += ["", "slack in ps", f"{'mode corner':<12} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} "
              f"{'hold TNS':>10}  verdict"]
    lines += [f"{row[0]:<12} {row[1]:>10} {row[2]:>10} {row[3]:>10} {row[4]:>10}  {row[5]}" for row in summary]

    lines += ["", "clock arrival at the registers in ps, midway between early and late",
              f"{'mode corner':<12} {'top mean':>8} {'min':>8} {'max':>8}   {'tile means':>17}   top minus tiles"]
    lines += arrivals

    columns = [(mode, corner, check) for mode in arguments.modes for corner in arguments.corners for check in CHECKS]
    heading = f"{'path':<40}" + "".join(f"{f'{mode} {corner[0]} {CHECKS[check]}':>16}"
                                        for mode, corner, check in columns)
    order = {name: index for index, name in enumerate(CLASS_ORDER)}
    classes = {}
    for (name, pair), cells in table.items():
        if name != "whole design":
            classes.setdefault(name, []).append((pair, cells))
    class_lines = ["", "worst slack of each path class in ps",
                   f"{'class':<40}" + "".join(f"{f'{mode} {corner[0]} {CHECKS[check]}':>16}"
                                              for mode, corner, check in columns)]
    pair_lines = ["", "worst slack of each tile pair in ps", heading]
    for name in sorted(classes, key=lambda item: order.get(item, len(order))):
        pairs = sorted(classes[name])
        worst = []
        for column in columns:
            values = [cells[column]["slack"] for pair, cells in pairs if column in cells]
            worst.append(f"{min(values):.1f}" if values else "-")
        class_lines.append(f"{name:<40}" + "".join(f"{value:>16}" for value in worst))
        for pair, cells in pairs:
            pair_lines.append(f"{(name + ' ' + pair)[:40]:<40}" + "".join(
                f"{cells[column]['slack']:>16.1f}" if column in cells else f"{'-':>16}" for column in columns))
    lines += class_lines + pair_lines
    lines.append("")
    lines += [f"FAIL: {failure}" for failure in failures]
    lines.append(f"FLAT TIMING {'FAIL' if failures else 'PASS'}: {len(finished)} sessions, "
                 f"{len(failures)} problems")
    os.makedirs(arguments.work, exist_ok=True)
    with open(os.path.join(arguments.work, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
