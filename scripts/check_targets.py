#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (CHAIN_LIMIT, CHANNEL_LIMIT_UM, CONFIG_NAMES, CheckError, Report,  # noqa: E402
                             UTILIZATION_TOLERANCE, chain_results, read_config, read_def, read_library,
                             std_cells, tile_grid, micron, utilization)

SLVT_LIMIT = 0.35
TILE_COUNT = 8
ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))


def slvt_count(layout, library):
    total = slvt = 0
    for _, entry in std_cells(layout, library):
        total += 1
        if entry["master"].endswith("_SL"):
            slvt += 1
    if not total:
        raise CheckError(f"{layout.path}: no logic cells")
    return slvt, total


def channel_widths(layout, library):
    grid = tile_grid(layout, library)
    across = [micron(layout, right[1][0] - left[1][2]) for row in grid for left, right in zip(row, row[1:])]
    up = [micron(layout, grid[1][column][1][1] - grid[0][column][1][3]) for column in range(4)]
    return across + up


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-def", default=os.path.join(ROOT, "build/sw_tile/final.def"))
    parser.add_argument("--tile-config", default=os.path.join(ROOT, "flow/sw_tile/config.mk"))
    parser.add_argument("--cluster-def", default=os.path.join(ROOT, "build/sw_cluster/final.def"))
    parser.add_argument("--cluster-config", default=os.path.join(ROOT, "flow/sw_cluster/config.mk"))
    parser.add_argument("--summary", help="write the results as a reStructuredText table")
    args = parser.parse_args()
    report = Report()
    rows = []

    levels = {}
    for level, def_path, config_path in (("sw_tile", args.tile_def, args.tile_config),
                                         ("sw_cluster", args.cluster_def, args.cluster_config)):
        try:
            config = read_config(config_path, CONFIG_NAMES[level])
            library = read_library(config.get("TILE_LEF") or None)
            layout = read_def(def_path)
            levels[level] = (layout, library, config)
            report.line("inputs", True, f"{level}: {def_path}, {len(layout.components)} components")
        except (CheckError, OSError, ValueError) as error:
            report.line("inputs", False, f"{level}: {error}")
            rows.append(("inputs", level, "readable", "not read", "FAIL"))

    # slvt share
    counts = {}
    for level, (layout, library, _) in levels.items():
        try:
            slvt, total = slvt_count(layout, library)
            counts[level] = (slvt, total)
            share = slvt / total
            passed = share <= SLVT_LIMIT
            report.line("slvt share", passed, f"{level}: {slvt} of {total} cells, {100 * share:.1f}% "
                        f"(limit {100 * SLVT_LIMIT:.0f}%)")
            rows.append(("SLVT share", level, f"<= {100 * SLVT_LIMIT:.0f}%", f"{100 * share:.1f}%",
                         "PASS" if passed else "FAIL"))
        except CheckError as error:
            report.line("slvt share", False, f"{level}: {error}")
            rows.append(("SLVT share", level, f"<= {100 * SLVT_LIMIT:.0f}%", "not measured", "FAIL"))
    if len(counts) == 2:
        # the top instantiates the tile eight times
        slvt = TILE_COUNT * counts["sw_tile"][0] + counts["sw_cluster"][0]
        total = TILE_COUNT * counts["sw_tile"][1] + counts["sw_cluster"][1]
        share = slvt / total
        passed = share <= SLVT_LIMIT
        report.line("slvt share", passed, f"all levels: {slvt} of {total} cells, {100 * share:.1f}%")
        rows.append(("SLVT share", "cluster, flat", f"<= {100 * SLVT_LIMIT:.0f}%", f"{100 * share:.1f}%",
                     "PASS" if passed else "FAIL"))
    else:
        report.line("slvt share", False, "all levels: a level was not read")
        rows.append(("SLVT share", "cluster, flat", f"<= {100 * SLVT_LIMIT:.0f}%", "not measured", "FAIL"))

    # tile utilization
    limit = f"46% +- {100 * UTILIZATION_TOLERANCE:.0f} at start"
    if "sw_tile" in levels:
        layout, library, config = levels["sw_tile"]
        try:
            figures = utilization(layout, library, config)
            passed = abs(figures["start"] - 0.46) <= UTILIZATION_TOLERANCE
            report.line("tile utilization", passed, f"start {100 * figures['start']:.2f}%, final "
                        f"{100 * figures['placed']:.2f}% of {figures['core']:.0f} um2 core")
            rows.append(("utilization", "sw_tile", limit,
                         f"{100 * figures['start']:.1f}% (final {100 * figures['placed']:.1f}%)",
                         "PASS" if passed else "FAIL"))
        except CheckError as error:
            report.line("tile utilization", False, str(error))
            rows.append(("utilization", "sw_tile", limit, "not measured", "FAIL"))
    else:
        report.line("tile utilization", False, "the tile was not read")
        rows.append(("utilization", "sw_tile", limit, "not measured", "FAIL"))

    # channels between tiles
    if "sw_cluster" in levels:
        layout, library, _ = levels["sw_cluster"]
        try:
            widths = channel_widths(layout, library)
            passed = max(widths) <= CHANNEL_LIMIT_UM and min(widths) > 0
            report.line("channel width", passed, f"{len(widths)} channels, {min(widths):.3f} to "
                        f"{max(widths):.3f} um (limit {CHANNEL_LIMIT_UM:g})")
            rows.append(("channel width", "sw_cluster", f"<= {CHANNEL_LIMIT_UM:g} um", f"{max(widths):.3f} um",
                         "PASS" if passed else "FAIL"))
        except CheckError as error:
            report.line("channel width", False, str(error))
            rows.append(("channel width", "sw_cluster", f"<= {CHANNEL_LIMIT_UM:g} um", "not measured", "FAIL"))
    else:
        report.line("channel width", False, "the cluster was not read")
        rows.append(("channel width", "sw_cluster", f"<= {CHANNEL_LIMIT_UM:g} um", "not measured", "FAIL"))

    # scan chains
    for level in ("sw_tile", "sw_cluster"):
        limit = f"<= {CHAIN_LIMIT} flops, own level"
        if level not in levels:
            report.line("scan chains", False, f"{level}: not read")
            rows.append(("scan chains", level, limit, "not measured", "FAIL"))
            continue
        layout, library, config = levels[level]
        try:
            problems, figures = chain_results(layout, library, config, level)
        except CheckError as error:
            report.line("scan chains", False, f"{level}: {error}")
            rows.append(("scan chains", level, limit, "not measured", "FAIL"))
            continue
        text = (f"{figures['traced']} of {figures['count']} chains, {figures['shortest']} to "
                f"{figures['longest']} flops, {figures['on_chain']} of {figures['scan_flops']} scan flops")
        if level == "sw_cluster":
            text += f", {figures['tile_chains']} of {figures['tile_chain_count']} tile chains in their own tile"
        report.line("scan chains", not problems, f"{level}: {text}" + (": " + "; ".join(problems[:3]) if problems else ""))
        rows.append(("scan chains", level, limit, f"{figures['count']} chains, longest {figures['longest']}",
                     "FAIL" if problems else "PASS"))

    table = summary(rows)
    print()
    print(table, end="")
    if args.summary:
        os.makedirs(os.path.dirname(os.path.abspath(args.summary)), exist_ok=True)
        with open(args.summary, "w") as handle:
            handle.write(table)
    return 1 if report.failed else 0


def summary(rows):
    header = ("Target", "Level", "Limit", "Measured", "Result")
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.exit(main())
