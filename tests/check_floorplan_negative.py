#!/usr/bin/env python3
import os
import sys

from def_damage import ROOT, Damage, judge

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
            ("tile DEF with an unknown statement", unknown_line, "inputs")]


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
            ("cluster chain 128 through tile 0", crossing, "scan chains")]


def main():
    levels = sys.argv[1:] or list(LEVELS)
    results = [judge("sw_tile missing DEF", command("sw_tile", os.path.join(OUT, "missing.def")), "inputs")]
    for level in levels:
        source = LEVELS[level][0]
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
            path = damage.write(os.path.join(OUT, f"{level}_{index}.def"))
            results.append(judge(name, command(level, path), rule))
    print(f"{results.count(True)} of {len(results)} cases as expected")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
