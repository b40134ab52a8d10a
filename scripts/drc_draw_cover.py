#!/usr/bin/env python3
"""How much of a metal change lies in the windows that the DRC deck drew.

Reads the window clips that sign-off's DRC check leaves in its folder, the
changed top's DEF and the list of nets that the change routed. Prints how many
of the spare cells on those nets and how many of their routed segments lie in
a drawn window. Needs the klayout Python module ($PYTHON_EXE).
"""
import argparse
import glob
import os
import re
import sys


def windows(folder):
    import klayout.db as db
    boxes = []
    for path in sorted(glob.glob(os.path.join(folder, "window*.gds"))):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        if top is None:
            raise SystemExit(f"DRC DRAW COVER ERROR: {path} has no top cell")
        # A clip keeps the die boundary and whole long wires, so the window is
        # taken side by side as the median over the layers' own boxes.
        sides = []
        for index in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(index))
            if region.count() < 100:
                continue
            box = region.bbox().to_dtype(layout.dbu)
            sides.append((box.left, box.bottom, box.right, box.top))
        if not sides:
            raise SystemExit(f"DRC DRAW COVER ERROR: {path} has no layer with 100 shapes")
        boxes.append(tuple(sorted(side[k] for side in sides)[len(sides) // 2] for k in range(4)))
    return boxes


def read_def(path, wanted):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in block.split(";"):
        match = re.search(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            places[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    cells = set()
    points = []
    found = set()
    block = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in block.split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        if name not in wanted:
            continue
        found.add(name)
        for instance in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", entry):
            if instance.startswith("spare_"):
                cells.add(instance.replace("\\", ""))
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", entry):
            if x != "*" and y != "*":
                points.append((int(x) / units, int(y) / units))
    return places, cells, points, found


def inside(point, boxes):
    return any(left <= point[0] <= right and bottom <= point[1] <= top for left, bottom, right, top in boxes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", required=True, action="append",
                        help="the DRC folder of a sign-off run; given again, the draws are taken together")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True, help="one routed net a line")
    options = parser.parse_args()
    wanted = {line.strip() for line in open(options.nets) if line.strip()}
    boxes = []
    for folder in options.drc:
        found = windows(folder)
        if not found:
            print(f"DRC DRAW COVER ERROR: no window clip in {folder}")
            return 1
        boxes.extend(found)
    distinct = {tuple(round(side, 1) for side in box) for box in boxes}
    places, cells, points, found = read_def(options.def_path, wanted)
    missing = wanted - found
    if missing:
        print(f"DRC DRAW COVER ERROR: {len(missing)} nets not in the DEF, such as {sorted(missing)[0]}")
        return 1
    in_cells = sorted(cell for cell in cells if inside(places[cell], boxes))
    in_points = [point for point in points if inside(point, boxes)]
    print(f"windows drawn: {len(boxes)}, {len(distinct)} distinct, such as {', '.join('(%.1f %.1f %.1f %.1f)' % box for box in boxes[:2])}")
    print(f"spare cells on the changed nets: {len(cells)}, {len(in_cells)} in a drawn window")
    for cell in sorted(cells - set(in_cells)):
        print(f"  outside: {cell} at {places[cell][0]:.2f} {places[cell][1]:.2f}")
    print(f"route points of the {len(wanted)} changed nets: {len(points)}, {len(in_points)} in a drawn window")
    return 0


if __name__ == "__main__":
    sys.exit(main())
