#!/usr/bin/env python3
"""Print the power feed points of sw_cluster as TOML for its sign-off configuration."""

# Each rail has a bump every 50 um in x and y, and the two rails are staggered.
# A bump lands on the M9 strap of its own net, which the grid puts at
# 5.45 um + 25 um n (VDD) and 17.95 um + 25 um n (VSS), and feeds it at three
# points under its 16 um pad.
BUMP_PITCH = 50.0
PAD_POINTS = (-7.0, 0.0, 7.0)
RAILS = {
    "VDD": {"x": 30.45, "y": 25.0, "columns": 14, "rows": 7},
    "VSS": {"x": 17.95, "y": 50.0, "columns": 14, "rows": 6},
}


def feed_points(rail):
    points = []
    for column in range(rail["columns"]):
        for row in range(rail["rows"]):
            x = rail["x"] + column * BUMP_PITCH
            y = rail["y"] + row * BUMP_PITCH
            points.append([(x, y + offset) for offset in PAD_POINTS])
    return points


def main():
    for net, rail in RAILS.items():
        print(f"sources.{net} = [")
        for pad in feed_points(rail):
            print("  " + ", ".join(f'["M9", {x:.2f}, {y:.2f}]' for x, y in pad) + ",")
        print("]")


if __name__ == "__main__":
    main()
