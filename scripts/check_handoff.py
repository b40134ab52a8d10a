#!/usr/bin/env python3
"""Read back the merged GDS and the bank map of the hand-off."""

import argparse
import re
import sys


class CheckError(Exception):
    pass


def instance_count(parent, child):
    count = 0
    for instance in parent.each_inst():
        if instance.cell_index == child.cell_index():
            count += instance.size() if instance.is_regular_array() else 1
    return count


def check_gds(arguments):
    import klayout.db as db

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        raise CheckError(f"top cells {tops}, not {arguments.top} alone")
    top = layout.cell(arguments.top)
    tile = layout.cell(arguments.tile)
    if tile is None or tile.bbox().empty():
        raise CheckError(f"{arguments.tile} is missing or has no layout")
    tiles = instance_count(top, tile)
    print(f"gds: top {top.name}, {tiles} {tile.name}, {layout.cells()} cells")
    if tiles != arguments.tiles:
        raise CheckError(f"{tiles} {tile.name} in {top.name}, the netlist has {arguments.tiles}")

    macro = layout.cell(arguments.macro)
    if macro is None:
        raise CheckError(f"no cell {arguments.macro}")
    macros = instance_count(tile, macro)
    print(f"gds: {macros} {macro.name} in each {tile.name}, {macros * tiles} in all")
    if macros != arguments.macros:
        raise CheckError(f"{macros} {macro.name} in {tile.name}, the netlist has {arguments.macros}")

    # Every cell that is placed needs layout of its own, except the macro,
    # for which the platform ships none.
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.is_empty() and cell.parent_cells() and cell.name != macro.name)
    if empty:
        raise CheckError(f"{len(empty)} placed cells without layout: {', '.join(empty[:10])}")
    if macro.is_empty():
        print(f"gds: {macro.name} is an empty cell (the platform ships no layout)")
    else:
        box = macro.dbbox()
        print(f"gds: {macro.name} has layout, {box.width():.3f} x {box.height():.3f} um")


def netlist_instances(path, master):
    pattern = re.compile(r"^\s*" + re.escape(master) + r"\s+\\?(\S+)\s*\(", re.M)
    with open(path) as handle:
        return set(pattern.findall(handle.read()))


def bank_map_rows(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("   * - "):
                rows.append([line[7:].strip()])
            elif line.startswith("     - ") and rows:
                rows[-1].append(line[7:].strip())
            elif line.startswith("       ") and rows and line.strip():
                rows[-1][-1] += " " + line.strip()
    if not rows:
        raise CheckError(f"{path} has no table")
    return rows[1:]


def check_bank_map(arguments):
    rows = bank_map_rows(arguments.bank_map)
    placed = netlist_instances(arguments.netlist, arguments.macro)
    named = []
    slacks = []
    halves = set()
    for row in rows:
        if len(row) != 5:
            raise CheckError(f"bank map row {row[0]!r} has {len(row)} columns, not 5")
        try:
            bank, half, slack = int(row[0]), int(row[2]), float(row[4])
        except ValueError:
            raise CheckError(f"cannot parse the bank map row {row}") from None
        macros = re.findall(r"``([^`]+)``", row[3])
        if len(macros) != 2:
            raise CheckError(f"bank {bank} half {half} names {len(macros)} macros, not 2")
        halves.add((bank, half))
        named += macros
        slacks.append(slack)
    if len(halves) != len(rows):
        raise CheckError("a bank and half appear twice in the bank map")
    if set(named) != placed or len(named) != len(placed):
        missing = sorted(placed - set(named))
        unknown = sorted(set(named) - placed)
        raise CheckError(f"bank map and netlist differ: not in the map {missing[:4]}, not in the netlist {unknown[:4]}")
    banks = len({bank for bank, _ in halves})
    print(f"bank map: {banks} banks, {len(halves)} deep halves, {len(named)} macros, as in the netlist; "
          f"read cycle slack {min(slacks):.1f} to {max(slacks):.1f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="view", required=True)
    gds = commands.add_parser("gds", help="merged GDS of the top")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--top", default="sw_cluster")
    gds.add_argument("--tile", default="sw_tile")
    gds.add_argument("--tiles", type=int, required=True, help="tile instances in the top's netlist")
    gds.add_argument("--macro", default="fakeram7_128x64")
    gds.add_argument("--macros", type=int, required=True, help="macro instances in the tile's netlist")
    bank_map = commands.add_parser("bank-map", help="bank map against the tile's netlist")
    bank_map.add_argument("--bank-map", required=True)
    bank_map.add_argument("--netlist", required=True)
    bank_map.add_argument("--macro", default="fakeram7_128x64")
    arguments = parser.parse_args()

    try:
        if arguments.view == "gds":
            check_gds(arguments)
        else:
            check_bank_map(arguments)
    except (CheckError, OSError) as error:
        sys.exit(f"{arguments.view}: FAIL: {error}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
