#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from collections import Counter
from pathlib import Path

REGISTERS = re.compile(r"^sg13g2_sdfrbp(q)?_\d+$")
ISLAND_CELL = re.compile(r"^spare_i(\d+)_(\w+)$")
SWAPPED = {"E", "W", "FE", "FW"}


class Miss(Exception):
    pass


def read_settings(kit, settings):
    script = (
        "foreach name {PART_LEF PART_LIB} {\n"
        "  if {![info exists ::env($name)]} { set ::env($name) {} }\n"
        "}\n"
        f"source {{{kit}}}\nsource {{{settings}}}\n"
        'puts "cell_lef\\t$cell_lef"\n'
        'puts "spare_island\\t[join [concat {*}$spare_island]]"\n'
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise Miss(f"settings: {result.stderr.strip()}")
    values = dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)
    words = values["spare_island"].split()
    return values["cell_lef"], dict(zip(words[0::2], words[1::2]))


def read_lef_sizes(path):
    sizes = {}
    macro = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Miss(f"{path} has no COMPONENTS section")
    placed = re.compile(r"-\s+(\S+)\s+(\S+)\s[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    components = []
    for statement in section.group(1).split(";"):
        match = placed.search(statement)
        if match:
            name, master, x, y, orientation = match.groups()
            components.append((name, master, int(x) / scale, int(y) / scale, orientation))
    return components


def box(component, sizes):
    name, master, x, y, orientation = component
    if master not in sizes:
        raise Miss(f"no size for {master} ({name}) in the cell LEF")
    width, height = sizes[master]
    if orientation in SWAPPED:
        width, height = height, width
    return x, y, x + width, y + height


def rst_table(level, islands, masters, command):
    columns = sorted(Counter(masters.values()))
    lines = [
        f"Spare islands of ``{level}``",
        "=" * (len(level) + 21),
        "",
        "This table is generated from the routed layout by the command below. Each",
        "position is the lower-left corner of the island, in um from the die origin,",
        "and each column gives the number of cells of that master in the island.",
        "",
        "::",
        "",
        f"    {command}",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - island",
        "     - x (um)",
        "     - y (um)",
    ]
    lines += [f"     - ``{master}``" for master in columns]
    for number in sorted(islands):
        island = islands[number]
        counts = Counter(master for master in island["cells"].values())
        lines.append(f"   * - ``spare_i{number:02d}``")
        lines.append(f"     - {island['box'][0]:.2f}")
        lines.append(f"     - {island['box'][1]:.2f}")
        lines += [f"     - {counts[master]}" for master in columns]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="spare islands of a routed DEF and their reach")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--kit", default="flow/kit.tcl")
    parser.add_argument("--settings", help="default flow/LEVEL.tcl")
    parser.add_argument("--rst", help="table for the integration notes")
    args = parser.parse_args()

    try:
        cell_lef, wanted = read_settings(args.kit, args.settings or f"flow/{args.level}.tcl")
        sizes = read_lef_sizes(cell_lef)
        components = read_components(args.def_path)

        # islands by number, each with its cells by suffix
        islands = {}
        for component in components:
            match = ISLAND_CELL.match(component[0])
            if not match:
                continue
            island = islands.setdefault(int(match.group(1)), {"cells": {}, "boxes": []})
            island["cells"][match.group(2)] = component[1]
            island["boxes"].append(box(component, sizes))
        if not islands:
            raise Miss(f"no spare island in {args.def_path}")

        # Islands are numbered from 00 without a gap, so a number missing
        # below the highest is an island whose every cell is gone.
        misses = []
        for number in range(max(islands) + 1):
            if number not in islands:
                misses.append(f"spare_i{number:02d} has none of its {len(wanted)} cells")
                continue
            cells = islands[number]["cells"]
            lacking = [suffix for suffix in wanted if suffix not in cells]
            wrong = [f"{suffix} is {cells[suffix]}" for suffix in wanted if suffix in cells and cells[suffix] != wanted[suffix]]
            extra = [suffix for suffix in cells if suffix not in wanted]
            problems = [f"lacks {' '.join(lacking)}"] if lacking else []
            problems += wrong
            if extra:
                problems.append(f"has {' '.join(extra)}, which the island plan lacks")
            if problems:
                misses.append(f"spare_i{number:02d}: {'; '.join(problems)}")
        for miss in misses:
            print(f"MISS {miss}")
        if misses:
            raise Miss(f"{len(misses)} of {max(islands) + 1} islands are incomplete")

        for island in islands.values():
            boxes = island["boxes"]
            island["box"] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                             max(b[2] for b in boxes), max(b[3] for b in boxes))
            island["center"] = ((island["box"][0] + island["box"][2]) / 2, (island["box"][1] + island["box"][3]) / 2)

        # reach: every register to the centre of its nearest island
        registers = [c for c in components if REGISTERS.match(c[1]) and not c[0].startswith("spare_")]
        if not registers:
            raise Miss(f"no register in {args.def_path}")
        farthest = {"manhattan": None, "straight": None}
        for register in registers:
            x0, y0, x1, y1 = box(register, sizes)
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            for kind in farthest:
                best = None
                for number, island in islands.items():
                    dx, dy = abs(island["center"][0] - x), abs(island["center"][1] - y)
                    distance = dx + dy if kind == "manhattan" else (dx * dx + dy * dy) ** 0.5
                    if best is None or distance < best[0]:
                        best = (distance, number)
                if farthest[kind] is None or best[0] > farthest[kind][0]:
                    farthest[kind] = (best[0], best[1], register[0], x, y)
    except Miss as error:
        print(f"spare islands: {error}")
        return 1

    cell_count = sum(len(island["cells"]) for island in islands.values())
    print(f"spare islands: {len(islands)} in {args.def_path}, {cell_count} cells, "
          f"each with its {len(wanted)} cells")
    for kind, label in (("manhattan", "Manhattan"), ("straight", "straight-line")):
        distance, number, name, x, y = farthest[kind]
        center = islands[number]["center"]
        print(f"farthest register, {label}: {name} at ({x:.2f}, {y:.2f}) is {distance:.2f} um "
              f"from spare_i{number:02d} at ({center[0]:.2f}, {center[1]:.2f})")
    print(f"registers: {len(registers)}")

    if args.rst:
        command = "python3 scripts/spare_islands.py " + " ".join(shlex.quote(word) for word in sys.argv[1:])
        masters = {f"{number}:{suffix}": master for number, island in islands.items()
                   for suffix, master in island["cells"].items()}
        Path(args.rst).write_text(rst_table(args.level, islands, masters, command))
        print(f"table: {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
