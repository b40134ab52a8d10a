#!/usr/bin/env python3
import argparse
import os
import re
import sys

from def_damage import ROOT, Damage, judge
from check_floorplan import SCAN_FLOP, read_config

CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
OUT = os.path.join(ROOT, "build", "checks", "floorplan_negative")
LEVELS = {
    "sw_tile": (os.path.join(ROOT, "build/sw_tile/place.def"), os.path.join(ROOT, "flow/sw_tile/config.mk")),
    "sw_cluster": (os.path.join(ROOT, "build/sw_cluster/place.def"), os.path.join(ROOT, "flow/sw_cluster/config.mk")),
}


def command(level, path):
    return [sys.executable, CHECK, "--level", level, "--def", path, "--config", LEVELS[level][1]]


def first(layout, prefix):
    return sorted(name for name, entry in layout.components.items() if entry["master"].startswith(prefix))[0]


def spare_prefix(level):
    prefix = read_config(LEVELS[level][1], ["SPARE_PREFIX"])["SPARE_PREFIX"]
    if not prefix:
        raise SystemExit(f"BAD  {level}: no SPARE_PREFIX in {LEVELS[level][1]}")
    return prefix


def spare_flops(layout, prefix):
    return sorted(name for name, entry in layout.components.items()
                  if name.startswith(prefix) and SCAN_FLOP.match(entry["master"]))


def add_spare(damage, prefix, beside):
    # one group of a tie cell and a flop with every input on it, as the flow
    # places them, for a layout from before the spare cells
    entry = damage.layout.components[beside]
    name, tie_cell, tie_net = f"{prefix}check_sdfh_0", f"{prefix}check_tielo", f"{prefix}check_tie"
    cells = "".join(f"    - {cell} {master} + PLACED ( {entry['x']} {entry['y']} ) N ;\n"
                    for cell, master in ((tie_cell, "TIELOx1_ASAP7_75t_R"), (name, "SDFHx1_ASAP7_75t_R")))
    pins = " ".join(f"( {name} {pin} )" for pin in ("CLK", "D", "SE", "SI"))
    net = f"    - {tie_net} ( {tie_cell} L ) {pins} + USE SIGNAL ;\n"
    text = damage.text.replace("END COMPONENTS", cells + "END COMPONENTS", 1).replace("END NETS", net + "END NETS", 1)
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) + 2} ;", text, 1, re.M)
    damage.text = re.sub(r"^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) + 1} ;", text, 1, re.M)
    damage.netlist.net_of[(name, "CLK")] = tie_net
    return name


def spare_cases(source, level, chain):
    # a spare flop whose clock comes from the net of a chained flop, left off every chain
    prefix = spare_prefix(level)
    layout = Damage(source).layout
    spares = spare_flops(layout, prefix)

    def added(damage):
        add_spare(damage, prefix, damage.chain(chain)[0])

    def clocked(damage):
        chained = damage.chain(chain)[0]
        spare = spares[0] if spares else add_spare(damage, prefix, chained)
        clock = damage.netlist.net_of[(chained, "CLK")]
        damage.move_connection(spare, "CLK", damage.netlist.net_of[(spare, "CLK")], clock)

    label = level[3:]
    cases = [] if spares else [(f"{label} spare flop added with its clock tied", added, None)]
    return cases + [(f"{label} spare flop clocked, on no chain", clocked, "scan chains")]


def tile_cases(source):
    damage = Damage(source)
    layout = damage.layout
    rams = sorted(name for name, entry in layout.components.items() if entry["master"].startswith("fakeram"))
    ram = rams[0]
    cell = first(layout, "BUFx2")

    def turned(damage):
        damage.place(ram, orient="S")

    def into_halo(damage):
        entry = layout.components[rams[0]]
        damage.place(cell, x=entry["x"] - 1000, y=entry["y"] + 4320)

    def wrong_edge(damage):
        damage.move_pin("scan_in[0]", layout.die[2], 68040)

    def misaligned(damage):
        pin = layout.pins["south_in_vector_data[5]"]
        damage.move_pin("south_in_vector_data[5]", pin["x"] + 432, pin["y"])

    def long_chain(damage):
        damage.lengthen_chain(0, 1, 601)

    def truncated(damage):
        damage.text = damage.text[:damage.text.index("\nNETS ")]

    def unknown_line(damage):
        damage.text = damage.text.replace("\nCOMPONENTS ", "\nREGIONSX 1 ;\nCOMPONENTS ", 1)

    return [("tile macro turned R180", turned, "macro orientation"),
            ("tile cell in a macro halo", into_halo, "keep-outs"),
            ("tile scan_in[0] on the east edge", wrong_edge, "pin sides"),
            ("tile south_in bit off its north_out", misaligned, "pin alignment"),
            ("tile chain of 601 flops", long_chain, "scan chains"),
            ("tile DEF cut before its nets", truncated, "inputs"),
            ("tile DEF with an unknown statement", unknown_line, "inputs")] + spare_cases(source, "sw_tile", 0)


def cluster_cases(source):
    layout = Damage(source).layout
    cell = first(layout, "BUFx2")

    def into_channel(damage):
        tile = layout.components["u_tile0"]
        damage.place(cell, x=tile["x"] + 163296 + 4000, y=tile["y"] + 40000)

    def wide_channel(damage):
        damage.shift_blocks(["u_tile1", "u_tile2", "u_tile3", "u_tile4", "u_tile5", "u_tile6"], 1000)

    def wrong_edge(damage):
        damage.move_pin("haddr[0]", layout.pins["haddr[0]"]["x"], 0)

    def order(damage):
        first_pin, second_pin = "ingress0_vector_data[0]", "egress0_vector_data[0]"
        damage.move_pin(first_pin, layout.pins[second_pin]["x"], layout.pins[second_pin]["y"])
        damage.move_pin(second_pin, layout.pins[first_pin]["x"], layout.pins[first_pin]["y"])

    def turned(damage):
        damage.place("u_tile2", orient="S")

    def crossing(damage):
        damage.route_chain_through_tile(128, "u_tile0", 0)

    return [("cluster cell in a vertical channel", into_channel, "keep-outs"),
            ("cluster channel of 13 um", wide_channel, "channel width"),
            ("cluster haddr[0] on the south edge", wrong_edge, "pin sides"),
            ("cluster south pins swapped", order, "pin order"),
            ("cluster tile turned R180", turned, "macro orientation"),
            ("cluster chain 128 through tile 0", crossing, "scan chains")] + spare_cases(source, "sw_cluster", 128)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="*", metavar="level")
    parser.add_argument("--tile-def", default=LEVELS["sw_tile"][0])
    parser.add_argument("--cluster-def", default=LEVELS["sw_cluster"][0])
    parser.add_argument("--out", default=OUT)
    arguments = parser.parse_args()
    unknown = sorted(set(arguments.levels) - set(LEVELS))
    if unknown:
        parser.error(f"unknown level {', '.join(unknown)}")
    levels = arguments.levels or list(LEVELS)
    sources = {"sw_tile": arguments.tile_def, "sw_cluster": arguments.cluster_def}
    out = arguments.out

    results = [judge("sw_tile missing DEF", command("sw_tile", os.path.join(out, "missing.def")), "inputs")]
    for level in levels:
        source = sources[level]
        if not os.path.isfile(source):
            print(f"BAD  {level}: no placed DEF {source}")
            results.append(False)
            continue
        results.append(judge(f"{level} clean", command(level, source), None))
        cases = tile_cases(source) if level == "sw_tile" else cluster_cases(source)
        for index, (name, change, rule) in enumerate(cases):
            damage = Damage(source)
            try:
                change(damage)
            except Exception as error:
                print(f"BAD  {name}: could not damage the copy: {error}")
                results.append(False)
                continue
            path = damage.write(os.path.join(out, f"{level}_{index}.def"))
            results.append(judge(name, command(level, path), rule))
    print(f"{results.count(True)} of {len(results)} cases as expected")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
