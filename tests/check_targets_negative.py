#!/usr/bin/env python3
import argparse
import os
import re
import sys

from def_damage import ROOT, Damage, judge

CHECK = os.path.join(ROOT, "scripts", "check_targets.py")
OUT = os.path.join(ROOT, "build", "checks", "targets_negative")
TILE_DEF = os.path.join(ROOT, "build/sw_tile/final.def")
CLUSTER_DEF = os.path.join(ROOT, "build/sw_cluster/final.def")


def command(tile_def, cluster_def):
    return [sys.executable, CHECK, "--tile-def", tile_def, "--cluster-def", cluster_def,
            "--summary", os.path.join(OUT, "summary.rst")]


def to_slvt(damage, share):
    # turns the first logic cells of the list into their SLVT flavour
    names = [name for name, entry in damage.layout.components.items()
             if re.search(r"_ASAP7_75t_[RL]$", entry["master"])
             and not re.match(r"(FILLER|DECAP|TAPCELL)", entry["master"])]
    count = int(share * len(names))
    chosen = set(names[:count])
    start = damage.text.index("\nCOMPONENTS ")
    end = damage.text.index("\nEND COMPONENTS", start)
    line = re.compile(r"(\n\s*- (\S+) )(\S+)_ASAP7_75t_[RL] ")

    def flavour(match):
        if match.group(2) in chosen:
            return f"{match.group(1)}{match.group(3)}_ASAP7_75t_SL "
        return match.group(0)

    damage.text = damage.text[:start] + line.sub(flavour, damage.text[start:end]) + damage.text[end:]


def cut_rows(damage, count):
    rows = sorted(damage.layout.rows, key=lambda row: row["y"])
    top = rows[-1]["y"] - count * 270
    for row in rows:
        if row["y"] > top:
            damage.text = damage.text.replace(f"\nROW {row['name']} ", f"\n#ROW {row['name']} ", 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-def", default=TILE_DEF)
    parser.add_argument("--cluster-def", default=CLUSTER_DEF)
    arguments = parser.parse_args()
    tile_def, cluster_def = arguments.tile_def, arguments.cluster_def
    results = []
    for source in (tile_def, cluster_def):
        if not os.path.isfile(source):
            print(f"BAD  no routed DEF {source}")
            return 1
    results.append(judge("clean final databases", command(tile_def, cluster_def), None))

    cases = [
        ("tile with 45% of its RVT and LVT cells made SLVT", "tile", lambda damage: to_slvt(damage, 0.45), "slvt share"),
        ("tile core cut by 20 rows", "tile", lambda damage: cut_rows(damage, 20), "tile utilization"),
        ("tile chain of 601 flops", "tile", lambda damage: damage.lengthen_chain(3, 4, 601), "scan chains"),
        ("cluster channel of 13 um", "cluster",
         lambda damage: damage.shift_blocks(["u_tile1", "u_tile2", "u_tile3", "u_tile4", "u_tile5", "u_tile6"], 1000),
         "channel width"),
        ("cluster chain 130 through tile 2", "cluster",
         lambda damage: damage.route_chain_through_tile(130, "u_tile2", 5), "scan chains"),
    ]
    for index, (name, level, change, rule) in enumerate(cases):
        damage = Damage(tile_def if level == "tile" else cluster_def)
        try:
            change(damage)
        except Exception as error:
            print(f"BAD  {name}: could not damage the copy: {error}")
            results.append(False)
            continue
        path = damage.write(os.path.join(OUT, f"{level}_{index}.def"))
        first, second = (path, cluster_def) if level == "tile" else (tile_def, path)
        results.append(judge(name, command(first, second), rule))
    print(f"{results.count(True)} of {len(results)} cases as expected")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
