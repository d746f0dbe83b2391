#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from check_floorplan import read_def  # noqa: E402

GRID = {"xcorr_part": {"Metal5", "TopMetal1"}, "xcorr_top": {"TopMetal1", "TopMetal2"}}
WIDE = 5.0
SPACE = 5.0
RUN = 50.0


class Missing(Exception):
    pass


def layout(level, inputs, build):
    names = ["final.def"] if inputs == "final" else ["final.def", "4_place.def"]
    for name in names:
        path = Path(build, level, name)
        if path.is_file():
            return path
    raise Missing(f"no layout of {level}: {' or '.join(str(Path(build, level, name)) for name in names)} not built")


def floorplan(level, def_path, environment):
    """The floorplan check as it stands, with its figures picked out."""
    command = [sys.executable, "scripts/check_floorplan.py", "--level", level, "--def", str(def_path),
               "--settings", f"flow/{level}.tcl", "--kit", "flow/kit.tcl"]
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    text = result.stdout + result.stderr
    for line in text.splitlines():
        print(f"  {line}")
    figures = {}
    utilization = re.search(r"^utilization_synthesized (\S+)", text, re.M)
    core = re.search(r"^core_um (\S+) x (\S+)", text, re.M)
    channels = re.search(r"channels: (.*?) um between partitions", text)
    if utilization:
        figures[f"{level}_utilization"] = utilization.group(1)
    if core and level == "xcorr_part":
        figures[f"{level}_aspect"] = f"{float(core.group(2)) / float(core.group(1)):.3f}"
    if channels and channels.group(1).split():
        figures["top_channel_max_um"] = max(channels.group(1).split(), key=float)
    for net, north, south in re.findall(r"supply taps: (\S+) has (\d+) north and (\d+) south", text):
        figures[f"top_taps_{net}"] = f"{north}+{south}"
    return result.returncode, figures


def topmetal2(shapes):
    """TopMetal2 pairs closer than 5 um where one is over 5 um wide and they run side by side for over 50 um."""
    import klayout.db as db

    region = db.Region()
    for box in shapes:
        region.insert(db.Box(*(int(round(value * 1000)) for value in box)))
    region.merge()
    wide = (region.sized(-int(WIDE * 500)).sized(int(WIDE * 500)) & region).sized(1)
    pairs = region.space_check(int(SPACE * 1000), False, db.Metrics.Projection, None, int(RUN * 1000), None)
    close = 0
    for pair in pairs.each():
        sides = [db.Region(db.Box(edge.p1, edge.p2).enlarged(1, 1)) for edge in (pair.first, pair.second)]
        close += any(not (side & wide).is_empty() for side in sides)
    return close, wide.count()


def gds_topmetal2(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    index = layout.find_layer(134, 0)
    if index is None:
        return []
    boxes = []
    for shape in db.Region(top.begin_shapes_rec(index)).each():
        box = shape.bbox()
        if shape.is_box():
            boxes.append(tuple(value / 1000 for value in (box.left, box.bottom, box.right, box.top)))
        else:
            for part in db.Region(shape).decompose_trapezoids_to_region().each():
                inner = part.bbox()
                boxes.append(tuple(value / 1000 for value in (inner.left, inner.bottom, inner.right, inner.top)))
    return boxes


def lef_rules(path):
    rules = {}
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) > 1:
            layer = words[1]
        elif layer and words[:1] == ["WIDTH"] and len(words) == 3:
            rules.setdefault(layer, {})["width"] = float(words[1])
        elif layer and words[:1] == ["SPACING"] and len(words) == 3:
            rules.setdefault(layer, {}).setdefault("spacing", float(words[1]))
        elif layer and words[:1] == ["WIDTH"] and len(words) >= 4 and float(words[1]) == 0.0:
            # the first row of a spacing table holds the minimum spacing
            rules.setdefault(layer, {}).setdefault("spacing", float(words[2]))
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
            layer = None
    return rules


def trunks(def_path, tech_lef, level):
    """Clock nets from the clock pin to the partitions, or to the first buffer level, on a double rule."""
    text = Path(def_path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rules = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    for statement in (section.group(1).split(";") if section else []):
        name = re.match(r"\s*- (\S+)", statement)
        if name:
            rules[name.group(1)] = {layer: (int(width) / scale, int(space) / scale if space else None)
                                    for layer, width, space in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)(?: SPACING (\d+))?", statement)}
    base = lef_rules(tech_lef)
    design = read_def(def_path)
    nets = design["nets"]
    masters = {component["name"]: component["master"] for component in design["components"]}
    rule_of = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for statement in section.group(1).split(";"):
        name = re.match(r"\s*- (\S+)", statement)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
        if name and rule:
            rule_of[name.group(1)] = rule.group(1)

    # nets of the trunk, from the clock pin through buffers
    starts = [net for net, pins in nets.items() if ("PIN", "clk") in pins]
    trunk = []
    frontier = starts[:1]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        trunk.append(net)
        for instance, pin in nets.get(net, []):
            master = masters.get(instance, "")
            if level == "xcorr_top" and re.fullmatch(r"sg13g2_buf\w*", master) and pin == "A":
                outputs = [other for other, pins in nets.items() if (instance, "X") in pins]
                frontier += outputs
    if not trunk:
        return 0, 0, ["no net on the clk pin"]

    problems = []
    if level == "xcorr_top":
        reached = {instance for net in trunk for instance, pin in nets[net] if masters.get(instance) == "xcorr_part"}
        trunk = [net for net in trunk if any(masters.get(instance) == "xcorr_part" or re.fullmatch(r"sg13g2_buf\w*", masters.get(instance, ""))
                                             for instance, _ in nets[net])]
        if len(reached) != 4:
            problems.append(f"the buffered clock from clk reaches {len(reached)} partitions")
    else:
        trunk = trunk[:1]
    doubled = 0
    for net in trunk:
        rule = rules.get(rule_of.get(net, ""), {})
        good = bool(rule) and all(width >= 2 * base.get(layer, {}).get("width", 1e9) - 1e-6
                                  and space is not None and space >= 2 * base.get(layer, {}).get("spacing", 1e9) - 1e-6
                                  for layer, (width, space) in rule.items())
        doubled += good
        if not good:
            problems.append(f"{net} has {'no non-default rule' if not rule else 'a rule under double width or spacing'}")
    return doubled, len(trunk), problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inputs", choices=("final", "latest"), default="final")
    parser.add_argument("--build", default="build")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--top-def", help="a top layout in place of the chosen one")
    args = parser.parse_args()

    misses = []
    figures = {}
    environment = dict(os.environ)
    environment.setdefault("PART_LEF", f"{args.build}/xcorr_part/4_abstract.lef")
    environment.setdefault("PART_LIB", f"{args.build}/xcorr_part/4_abstract.lib")

    for level in ("xcorr_part", "xcorr_top"):
        try:
            def_path = Path(args.top_def) if level == "xcorr_top" and args.top_def else layout(level, args.inputs, args.build)
        except Missing as error:
            print(f"MISS {level}: {error}")
            misses.append(f"{level} layout")
            continue
        print(f"{level}: {def_path}")

        # floorplan, taps and layer settings
        status, found = floorplan(level, def_path, environment)
        figures.update(found)
        if status != 0:
            misses.append(f"{level} floorplan")

        # the grid on its planned layers
        design = read_def(def_path)
        present = set(design["supply_layers"])
        absent = sorted(GRID[level] - present)
        print(f"{'MISS' if absent else 'PASS'} {level} grid layers: {' '.join(sorted(present))}, needs {' '.join(sorted(GRID[level]))}")
        if absent:
            misses.append(f"{level} grid layers")

        # TopMetal2 spacing, merged, on the GDS where there is one
        gds = def_path.with_suffix(".gds")
        if gds.is_file():
            shapes, source = gds_topmetal2(gds), str(gds)
        else:
            shapes, source = [box for layer, box in design["supply_wires"] if layer == "TopMetal2"], f"{def_path} supply wires"
        close, wide = topmetal2(shapes)
        figures[f"{level}_topmetal2_close"] = close
        print(f"{'MISS' if close else 'PASS'} {level} TopMetal2 spacing: {close} places under {SPACE} um beside {wide} wide shapes, from {source}")
        if close:
            misses.append(f"{level} TopMetal2 spacing")

        # clock trunk rules
        doubled, count, problems = trunks(def_path, args.tech_lef, level)
        figures[f"{level}_trunk_nets_doubled"] = f"{doubled}/{count}"
        print(f"{'MISS' if problems else 'PASS'} {level} clock trunk: {doubled} of {count} nets on double width and spacing {problems[:3]}")
        if problems:
            misses.append(f"{level} clock trunk")

    for name, value in figures.items():
        print(f"FIGURE {name} {value}")
    print(f"{len(misses)} misses: {', '.join(misses)}" if misses else "0 misses")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Missing, OSError) as error:
        print(f"targets: {error}", file=sys.stderr)
        sys.exit(2)
