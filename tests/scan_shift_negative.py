#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

SPARE_PREFIX = "spare_"
TILE_NETLIST = "build/sw_tile/results/asap7/sw_tile/base/6_final.v"
CLUSTER_NETLIST = "build/sw_cluster/results/asap7/sw_cluster/base/6_final.v"
TOP_FIRST_CHAIN = 128


def run_scan(target, work, tile_netlist, cluster_netlist=None):
    command = ["make", "--no-print-directory", "-f", "tools/scan.mk", target,
               f"SCAN_DIR={work}", f"SCAN_TILE_NETLIST={tile_netlist}"]
    if cluster_netlist:
        command.append(f"SCAN_CLUSTER_NETLIST={cluster_netlist}")
    result = subprocess.run(command, capture_output=True, text=True)
    level = "sw_cluster" if cluster_netlist else "sw_tile"
    report_path = os.path.join(work, level, "report.txt")
    report = open(report_path).read() if os.path.isfile(report_path) else ""
    return result.returncode, result.stdout + result.stderr, report


def instance_span(text, name):
    match = re.search(r"\s\\?" + re.escape(name) + r"\s+\(", text)
    if not match:
        raise ValueError(f"no instance {name}")
    return match.start(), text.index(";", match.end())


def set_pin(text, instance, pin, net):
    start, end = instance_span(text, instance)
    block = text[start:end]
    match = re.search(r"\." + pin + r"\(([^()]*)\)", block)
    old = match.group(1)
    block = block[:match.start(1)] + net + block[match.end(1):]
    return text[:start] + block + text[end:], old


def set_bus_bit(text, instance, pin, width, bit, net):
    start, end = instance_span(text, instance)
    block = text[start:end]
    match = re.search(r"\." + pin + r"\(\{([^}]*)\}\)", block)
    nets = [part.strip() for part in match.group(1).split(",")]
    if len(nets) != width:
        raise ValueError(f"{instance}.{pin} has {len(nets)} bits")
    old = nets[width - 1 - bit]
    nets[width - 1 - bit] = net
    block = block[:match.start(1)] + ",\n    ".join(nets) + block[match.end(1):]
    return text[:start] + block + text[end:], old


def bus_bit(text, instance, pin, width, bit):
    start, end = instance_span(text, instance)
    match = re.search(r"\." + pin + r"\(\{([^}]*)\}\)", text[start:end])
    return [part.strip() for part in match.group(1).split(",")][width - 1 - bit]


def pin_net(text, instance, pin):
    start, end = instance_span(text, instance)
    return re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end]).group(1)


def add_spare(text, module):
    # one group of a tie cell and a flop with every input on it, as the flow
    # places them, for a netlist from before the spare cells
    head = re.search(r"^module " + module + r"\b", text, re.M)
    end = text.index("endmodule", head.end())
    name = f"{SPARE_PREFIX}check_sdfh_0"
    group = (f" wire {SPARE_PREFIX}check_tie;\n"
             f" TIELOx1_ASAP7_75t_R {SPARE_PREFIX}check_tielo (.L({SPARE_PREFIX}check_tie));\n"
             f" SDFHx1_ASAP7_75t_R {name} (.CLK({SPARE_PREFIX}check_tie),\n"
             f"    .QN(),\n    .D({SPARE_PREFIX}check_tie),\n    .SE({SPARE_PREFIX}check_tie),\n"
             f"    .SI({SPARE_PREFIX}check_tie));\n")
    return text[:end] + group + text[end:], name


def spare_figure(report):
    match = re.search(r"(\d+) spare flops left out", report)
    return int(match.group(1)) if match else None


def chain_rows(report):
    rows = {}
    for line in report.splitlines():
        match = re.match(r"\s*(\d+)\s+.*\s(ok|FAIL)\s*(.*)$", line)
        if match:
            rows[int(match.group(1))] = (match.group(2), match.group(3))
    return rows


def expect(name, status, report, failing, words, lines=()):
    rows = chain_rows(report)
    problems = []
    if status == 0:
        problems.append("the check passed")
    if "SCAN SHIFT FAIL" not in report:
        problems.append("no SCAN SHIFT FAIL line")
    failed = sorted(index for index, (verdict, _) in rows.items() if verdict == "FAIL")
    if failed != sorted(failing):
        problems.append(f"failing chains {failed}, expected {sorted(failing)}")
    for index, word in words:
        if word not in rows.get(index, ("", ""))[1]:
            problems.append(f"chain {index} does not report '{word}'")
    for line in lines:
        if line not in report:
            problems.append(f"no line reports '{line}'")
    verdict = "passed" if not problems else "failed"
    print(f"{name}: {verdict}")
    for index in failing:
        if index in rows:
            print(f"  chain {index}: {rows[index][1]}")
    for line in report.splitlines():
        if line.startswith("FAIL:"):
            print(f"  {line}")
    for problem in problems:
        print(f"  {problem}")
    return not problems


def clocked_spare(level, work, record, text, module, clocked_flop, scan):
    results = []
    spares = [name for name in record["spares"] if name.startswith(SPARE_PREFIX)]
    before = record["spare_flops"]
    if spares:
        spare = spares[0]
    else:
        # without spare cells in the netlist, a tied one is added first and must pass
        text, spare = add_spare(text, module)
        path = os.path.join(work, f"{level}_spare_tied.v")
        with open(path, "w") as handle:
            handle.write(text)
        print(f"{level}_spare_tied: {spare} added with its clock on a tie cell")
        status, output, report = scan(path, os.path.join(work, f"{level}_spare_tied"))
        good = status == 0 and spare_figure(report) == before + 1
        print(f"{level}_spare_tied: {'passed' if good else 'failed'}, {spare_figure(report)} spare flops left out")
        if not good:
            print(output)
        results.append(good)
        before += 1

    clock = pin_net(text, clocked_flop, "CLK")
    text, old = set_pin(text, spare, "CLK", clock)
    path = os.path.join(work, f"{level}_spare_clocked.v")
    with open(path, "w") as handle:
        handle.write(text)
    print(f"{level}_spare_clocked: {spare}.CLK moved from {old} to {clock} (the clock of {clocked_flop})")
    status, output, report = scan(path, os.path.join(work, f"{level}_spare_clocked"))
    results.append(expect(f"{level}_spare_clocked", status, report, [], [],
                          [f"{before - 1} spare flops left out", f"1 scan flops are on no chain, such as {spare}"]))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/scan_negative")
    parser.add_argument("--tile-netlist", default=TILE_NETLIST)
    parser.add_argument("--cluster-netlist", default=CLUSTER_NETLIST)
    parser.add_argument("--skip-cluster", action="store_true")
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    # reference run, which must pass
    status, output, reference = run_scan("scan-tile", os.path.join(work, "reference"), arguments.tile_netlist)
    if status != 0:
        print(output)
        print("reference: the unmodified tile fails, so the negative cases mean nothing")
        return 1
    print(f"reference: passed, {spare_figure(reference)} spare flops left out")
    with open(os.path.join(work, "reference", "sw_tile", "trace.json")) as handle:
        record = json.load(handle)
    chains = record["chains"]
    with open(arguments.tile_netlist) as handle:
        tile_text = handle.read()
    results = []

    # one chain cut: a flop in the middle of chain 3 takes a constant on SI
    victim = chains[3]["members"][200]
    text, old = set_pin(tile_text, victim, "SI", "1'b0")
    path = os.path.join(work, "tile_cut.v")
    with open(path, "w") as handle:
        handle.write(text)
    print(f"tile_cut: {victim}.SI moved from {old} to 1'b0")
    status, output, report = run_scan("scan-tile", os.path.join(work, "cut"), path)
    results.append(expect("tile_cut", status, report, [3], [(3, "broken")]))

    # two scan nets swapped between chains 5 and 9
    first = chains[5]["members"][100]
    second = chains[9]["members"][300]
    text, first_net = set_pin(tile_text, first, "SI", "SWAP_PLACEHOLDER")
    text, second_net = set_pin(text, second, "SI", first_net)
    text = text.replace("SWAP_PLACEHOLDER", second_net)
    path = os.path.join(work, "tile_swap.v")
    with open(path, "w") as handle:
        handle.write(text)
    print(f"tile_swap: {first}.SI and {second}.SI exchange {first_net} and {second_net}")
    status, output, report = run_scan("scan-tile", os.path.join(work, "swap"), path)
    results.append(expect("tile_swap", status, report, [5, 9],
                          [(5, "carries scan_in[9]"), (9, "carries scan_in[5]")]))

    # a spare flop clocked from the leaf net of a chained flop, left off every chain
    results += clocked_spare("tile", work, record, tile_text, "sw_tile", chains[0]["members"][0],
                             lambda path, folder: run_scan("scan-tile", folder, path))

    # chain 2 of tile 1 fed from chain 2 of tile 0 instead of its own pin
    if not arguments.skip_cluster:
        with open(arguments.cluster_netlist) as handle:
            cluster_text = handle.read()
        source = bus_bit(cluster_text, "u_tile0", "scan_out", 16, 2)
        text, old = set_bus_bit(cluster_text, "u_tile1", "scan_in", 16, 2, source)
        path = os.path.join(work, "cluster_cross.v")
        with open(path, "w") as handle:
            handle.write(text)
        print(f"cluster_cross: u_tile1.scan_in[2] moved from {old} to {source} (u_tile0.scan_out[2])")
        status, output, report = run_scan("scan-cluster", os.path.join(work, "cross"),
                                          arguments.tile_netlist, path)
        results.append(expect("cluster_cross", status, report, [18],
                              [(18, "crosses a tile boundary"), (18, "over 600")]))

        # the unmodified cluster, which must pass, then a top spare flop clocked
        status, output, reference = run_scan("scan-cluster", os.path.join(work, "reference"),
                                             arguments.tile_netlist, arguments.cluster_netlist)
        print(f"cluster reference: {'passed' if status == 0 else 'failed'}, "
              f"{spare_figure(reference)} spare flops left out")
        if status != 0:
            print(output)
            results.append(False)
        else:
            with open(os.path.join(work, "reference", "sw_cluster", "trace.json")) as handle:
                record = json.load(handle)
            first_top = record["chains"][TOP_FIRST_CHAIN]["members"][0]
            results += clocked_spare("cluster", work, record, cluster_text, "sw_cluster", first_top,
                                     lambda path, folder: run_scan("scan-cluster", folder,
                                                                   arguments.tile_netlist, path))

    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
