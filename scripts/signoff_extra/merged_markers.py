#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# the kit's SRAMs, which sign-off takes as black boxes at the top but checks
# inside a merged partition
SRAM_PREFIX = "RM_IHPSG13_"


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def placements(def_path):
    text = Path(def_path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = []
    pattern = r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)"
    for instance, master, x, y, orient in re.findall(pattern, text, re.M):
        found.append((instance, master, int(x) / scale, int(y) / scale, orient))
    return found


def footprints(top_def, part_def, sizes):
    """Boxes of every kit SRAM in the top's coordinates, with the partitions placed as in the top."""
    def size_of(master, orient):
        width, height = sizes[master]
        return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)

    inside_part = [p for p in placements(part_def) if p[1].startswith(SRAM_PREFIX)]
    if not inside_part:
        sys.exit(f"merged_markers: no kit SRAM in {part_def}")
    boxes = []
    for instance, master, x, y, orient in placements(top_def):
        if master.startswith(SRAM_PREFIX):
            width, height = size_of(master, orient)
            boxes.append((f"{instance} ({master})", x, y, x + width, y + height))
        elif master == "xcorr_part":
            if orient != "N":
                sys.exit(f"merged_markers: {instance} is placed {orient}, and only N is handled")
            for inner, inner_master, inner_x, inner_y, inner_orient in inside_part:
                width, height = size_of(inner_master, inner_orient)
                boxes.append((f"{instance}/{inner} ({inner_master})", x + inner_x, y + inner_y,
                              x + inner_x + width, y + inner_y + height))
    return boxes


def markers(report):
    """Category and corner points of every marker in a KLayout report database."""
    text = Path(report).read_text()
    found = []
    for item in re.findall(r"<item>(.*?)</item>", text, re.S):
        category = re.search(r"<category>'?([^<']*)'?</category>", item)
        values = re.findall(r"<value>(.*?)</value>", item, re.S)
        points = [(float(x), float(y)) for value in values
                  for x, y in re.findall(r"(-?[\d.]+),(-?[\d.]+)", value)]
        if category is None or not points:
            sys.exit(f"merged_markers: an item of {report} has no category or no coordinates")
        found.append((category.group(1), points))
    return found


def main():
    parser = argparse.ArgumentParser(description="Place every marker of the merged DRC run in a kit SRAM or outside.")
    parser.add_argument("--reports", nargs="+", required=True, help="the run's .lyrdb files")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the kit's SRAMs")
    args = parser.parse_args()

    boxes = footprints(args.top_def, args.part_def, lef_sizes(args.lef))
    inside = Counter()
    outside = []
    total = 0
    for report in args.reports:
        for category, points in markers(report):
            total += 1
            owner = next((name for name, x0, y0, x1, y1 in boxes
                          if all(x0 <= x <= x1 and y0 <= y <= y1 for x, y in points)), None)
            if owner is None:
                outside.append((category, points[0]))
            else:
                inside[(category, owner.split(" (")[1].rstrip(")"))] += 1

    print(f"merged DRC: {total} markers in {len(args.reports)} reports, {len(boxes)} kit SRAMs")
    for (category, master), count in sorted(inside.items()):
        print(f"  {count:6d} {category} inside {master}")
    for category, (x, y) in outside[:20]:
        print(f"MISS {category} at ({x:.3f}, {y:.3f}) lies outside every kit SRAM")
    print(f"FIGURE merged_drc_markers {total}")
    print(f"FIGURE merged_drc_markers_outside_sram {len(outside)}")
    verdict = "FAIL" if outside else "PASS"
    print(f"merged markers: {verdict}")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
