#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

LEVELS = ("xcorr_part", "xcorr_top")
FILL = re.compile(r"sg13g2_(fill|decap)_")
TURNED = {"E", "W", "FE", "FW"}


def lef_sizes():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"
    paths = [platform / "sg13g2_stdcell.lef"]
    for master in ("512x16", "512x32", "512x64"):
        name = f"RM_IHPSG13_1P_{master}_c2_bm_bist.lef"
        paths.append(platform / name if (platform / name).exists() else kit / "sg13g2_sram/lef" / name)
    sizes = {}
    for path in paths:
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and macro and words[1:2] == [macro]:
                macro = None
    return sizes


def read_def(path):
    design = {"rows": [], "components": [], "blockages": []}
    section = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] == "DIEAREA":
            design["die"] = [float(words[i]) / scale for i in (2, 3, 6, 7)]
        elif words[0] == "ROW":
            x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
            design["rows"].append((x / scale, y / scale, count * step / scale))
        elif words[0] in ("COMPONENTS", "BLOCKAGES"):
            section = words[0]
        elif words[0] == "END" and words[1:2] == [section]:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", line)
            halo = re.search(r"\+ HALO (\S+) (\S+) (\S+) (\S+)", line)
            if place:
                design["components"].append({
                    "master": words[2],
                    "x": float(place[1]) / scale,
                    "y": float(place[2]) / scale,
                    "orient": place[3],
                    "halo": [float(value) / scale for value in halo.groups()] if halo else [0.0] * 4,
                })
        elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"] and "PARTIAL" not in words:
            corners = re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
            design["blockages"].append([float(value) / scale for value in corners.groups()])
    return design


def covered(row, boxes, height):
    x, y, width = row
    spans = sorted((max(box[0], x), min(box[2], x + width)) for box in boxes
                   if box[1] < y + height and box[3] > y and box[0] < x + width and box[2] > x)
    total = 0.0
    end = x
    for left, right in spans:
        left = max(left, end)
        if right > left:
            total += right - left
            end = right
    return total * height


def level_areas(design, sizes, height):
    macros = []
    halos = []
    cells = 0.0
    fill = 0.0
    for component in design["components"]:
        width, tall = sizes[component["master"]]
        if component["orient"] in TURNED:
            width, tall = tall, width
        if tall > height:
            left, bottom, right, top = component["halo"]
            x, y = component["x"], component["y"]
            macros.append(width * tall)
            halos.append((x - left, y - bottom, x + width + right, y + tall + top))
        elif FILL.match(component["master"]):
            fill += width * tall
        else:
            cells += width * tall

    rows = sum(width * height for _, _, width in design["rows"])
    under_macros = sum(covered(row, halos, height) for row in design["rows"])
    blocked = sum(covered(row, halos + design["blockages"], height) for row in design["rows"])
    return {
        "row_um2": rows,
        "macro_um2": sum(macros),
        "rows_under_macros_um2": under_macros,
        "rows_under_blockages_um2": blocked - under_macros,
        "cell_um2": cells,
        "free_um2": rows - blocked - cells,
        "fill_um2": fill,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=Path, nargs="?", default=Path("build"))
    args = parser.parse_args()

    sizes = lef_sizes()
    height = sizes["CoreSite"][1]
    designs = {}
    for level in LEVELS:
        path = args.build / level / "final.def"
        if not path.exists():
            sys.exit(f"row_area: no {path}")
        designs[level] = read_def(path)
    die = designs["xcorr_part"]["die"]
    sizes["xcorr_part"] = (die[2] - die[0], die[3] - die[1])

    for level in LEVELS:
        for name, value in level_areas(designs[level], sizes, height).items():
            print(f"FIGURE {name}_{level} {value:.0f}")


if __name__ == "__main__":
    main()
