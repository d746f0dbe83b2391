#!/usr/bin/env python3
"""Outlines of the partition and the top from a first floorplan of a netlist.

The partition core holds the cells (flops as scan twins) and the SRAMs at the
utilization on a rectangle of the aspect, both sides rounded up to the site and
row grids. The top's core is four partition outlines in a row with their
channels, over a strip whose cells and magnitude SRAMs keep at least the strip
density given, with its height rounded down to the row grid. Lower strips are
listed for trials at global route.
"""
import argparse
import math
import re
import sys
from pathlib import Path

SITE = 0.48
ROW = 3.78


def read_report(path):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = re.match(r"^(\w+) ([0-9.]+)(?: ([0-9.]+))?$", line)
        if not match:
            sys.exit(f"outline: {path}:{number}: cannot read: {line}")
        figures[match.group(1)] = float(match.group(2))
    return figures


def need(figures, name, path):
    if name not in figures:
        sys.exit(f"outline: {path} has no {name}")
    return figures[name]


def up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", required=True, help="floorplan.rpt of the partition")
    parser.add_argument("--top", required=True, help="floorplan.rpt of the top")
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--aspect", type=float, default=1.5)
    parser.add_argument("--margin-x", type=float, default=10.08)
    parser.add_argument("--margin-y", type=float, default=11.34)
    parser.add_argument("--channel", type=float, default=40.32)
    parser.add_argument("--die-margin", type=float, default=60.48)
    parser.add_argument("--strip-density", type=float, required=True)
    parser.add_argument("--trials", type=float, nargs="*", default=[], help="higher strip densities to list")
    args = parser.parse_args()

    part = read_report(args.part)
    top = read_report(args.top)
    cells = need(part, "cell_area_um2", args.part)
    macros = need(part, "macro_area_um2", args.part)
    area = (cells + macros) / args.utilization
    width = up(math.sqrt(area / args.aspect), SITE)
    height = up(args.aspect * math.sqrt(area / args.aspect), ROW)
    part_width = width + 2 * args.margin_x
    part_height = height + 2 * args.margin_y
    print(f"partition cells {cells:.1f} um2, SRAMs {macros:.1f} um2")
    print(f"partition core {width:.2f} x {height:.2f} um, utilization {(cells + macros) / width / height:.4f}, "
          f"aspect {height / width:.3f}")
    print(f"partition outline {part_width:.2f} x {part_height:.2f} um, {part_width * part_height:,.0f} um2")

    top_cells = need(top, "cell_area_um2", args.top) + need(top, "sram_area_um2", args.top)
    core_width = 4 * part_width + 3 * args.channel
    print(f"top cells and magnitude SRAMs {top_cells:.1f} um2, core width {core_width:.2f} um")
    for density in [args.strip_density] + args.trials:
        strip = down(top_cells / density / core_width, ROW)
        die_width = core_width + 2 * args.die_margin
        die_height = strip + part_height + 2 * args.die_margin
        print(f"strip {strip:.2f} um at density {top_cells / core_width / strip:.4f} (aim {density}): "
              f"die {die_width:.2f} x {die_height:.2f} um, {die_width * die_height:,.0f} um2")


if __name__ == "__main__":
    main()
