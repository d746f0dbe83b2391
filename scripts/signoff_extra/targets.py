#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from check_floorplan import Unreadable, read_def, statements  # noqa: E402

GRID = {"xcorr_part": {"Metal5", "TopMetal1"}, "xcorr_top": {"TopMetal1", "TopMetal2"}}
WIDE = 5.0
SPACE = 5.0
RUN = 50.0

# The router narrows a trunk to the default width where it enters a pin.
# Narrow pieces up to one row height long are taken as pin access, and longer
# ones fail, since the rule then no longer holds on the trunk itself.
PIN_ACCESS_UM = 3.78

TREE_CELLS = {"sg13g2_buf": "X", "sg13g2_inv": "Y"}


class Missing(Exception):
    pass


def layout(level, inputs, build):
    names = ["final.def"] if inputs == "final" else ["final.def", "4_place.def"]
    for name in names:
        path = Path(build, level, name)
        if path.is_file():
            return path
    raise Missing(f"no layout of {level}: {' or '.join(str(Path(build, level, name)) for name in names)} not built")


def floorplan(level, def_path, environment, part_def=None, echo=True, listed=None):
    """The floorplan check with its figures picked out."""
    command = [sys.executable, "scripts/check_floorplan.py", "--level", level, "--def", str(def_path),
               "--settings", f"flow/{level}.tcl", "--kit", "flow/kit.tcl"]
    if part_def:
        command += ["--part-def", str(part_def)]
    if listed is not None:
        command += ["--listed-utilization", str(listed)]
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    text = result.stdout + result.stderr
    if echo:
        for line in text.splitlines():
            print(f"  {line}")
    figures = {}
    for name in ("utilization_synthesized", "utilization_layout"):
        found = re.search(rf"^{name} (\S+)", text, re.M)
        if found:
            figures[name] = found.group(1)
    core = re.search(r"^core_um (\S+) x (\S+)", text, re.M)
    if core:
        figures["aspect"] = f"{float(core.group(2)) / float(core.group(1)):.3f}"
    channels = re.search(r"channels: (.*?) um between partitions", text)
    if channels and channels.group(1).split():
        figures["channel_max_um"] = max(channels.group(1).split(), key=float)
    for net, north, south in re.findall(r"supply taps: (\S+) has (\d+) north and (\d+) south", text):
        figures[f"taps_{net}"] = f"{north}+{south}"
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


def routes(statement, scale):
    """Wire pieces of a routed net as (layer, tapered, length in um); vias and patches have no length."""
    pieces = []
    _, _, options = statement.partition("+")
    for segment in re.split(r"\+ ROUTED\b|\+ FIXED\b|\+ COVER\b|\bNEW\b", options)[1:]:
        words = segment.split()
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment)
        if not words or len(points) < 2:
            continue
        x, y = int(points[0][0]), int(points[0][1])
        length = 0
        for next_x, next_y in points[1:]:
            next_x = x if next_x == "*" else int(next_x)
            next_y = y if next_y == "*" else int(next_y)
            length += abs(next_x - x) + abs(next_y - y)
            x, y = next_x, next_y
        pieces.append((words[0], "TAPER" in words[1:3], length / scale))
    return pieces


def trunks(def_path, tech_lef, level):
    """Trunk nets, their rule against the technology's and the width they are drawn at."""
    text = Path(def_path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rules = {}
    for statement in statements(text, "NONDEFAULTRULES", required=False):
        name = re.match(r"- (\S+)", statement)
        if name:
            rules[name.group(1)] = {layer: (int(width) / scale, int(space) / scale if space else None)
                                    for layer, width, space in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)(?: SPACING (\d+))?", statement)}
    base = lef_rules(tech_lef)
    design = read_def(def_path)
    nets = design["nets"]
    masters = {component["name"]: component["master"] for component in design["components"]}
    pin_net = {pin: net for net, pins in nets.items() for pin in pins}

    # The trunk runs from the clock port through buffers and inverters to
    # every partition's clock pin. In a partition it ends at the first buffers.
    start = pin_net.get(("PIN", "clk"))
    if start is None:
        return [], ["no net on the clk port"], []
    blocks = sorted(name for name, master in masters.items() if master == "xcorr_part")
    problems = []
    if level == "xcorr_part":
        trunk = [start]
    else:
        below = {}

        def outputs(net):
            for instance, pin in nets.get(net, []):
                master = masters.get(instance, "")
                for prefix, output in TREE_CELLS.items():
                    if pin == "A" and master.startswith(prefix) and (instance, output) in pin_net:
                        yield pin_net[(instance, output)]

        def reached(net, path=()):
            if net not in below:
                found = {instance for instance, pin in nets.get(net, []) if instance in blocks and pin == "clk"}
                for child in outputs(net):
                    if child not in path:
                        found |= reached(child, path + (net,))
                below[net] = found
            return below[net]

        if set(reached(start)) != set(blocks) or len(blocks) != 4:
            problems.append(f"the clock from clk reaches {len(reached(start))} of {len(blocks)} partitions through buffers")
        trunk = sorted(net for net, found in below.items() if found)

    wanted = set(trunk)
    statements_of = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        if name in wanted or "+ NONDEFAULTRULE" in statement:
            statements_of[name] = statement

    results = []
    for net in trunk:
        statement = statements_of.get(net, "")
        named = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
        rule = rules.get(named.group(1)) if named else None
        pieces = routes(statement, scale)
        layers = sorted({layer for layer, _, _ in pieces})
        faults = []
        if not named:
            faults.append("no non-default rule")
        elif rule is None:
            faults.append(f"the rule {named.group(1)} is not in the layout")
        else:
            for layer in layers:
                width, space = rule.get(layer, (None, None))
                kit = base.get(layer, {})
                if width is None:
                    faults.append(f"the rule has no {layer}")
                elif width < 2 * kit.get("width", 1e9) - 1e-6 or space is None or space < 2 * kit.get("spacing", 1e9) - 1e-6:
                    faults.append(f"{layer} in the rule is {width} um wide at {space} um, under twice {kit.get('width')} and {kit.get('spacing')}")
        wide = sum(length for _, tapered, length in pieces if not tapered)
        narrow = [length for _, tapered, length in pieces if tapered]
        longest = max(narrow, default=0.0)
        if not pieces:
            faults.append("no routed wire")
        if longest > PIN_ACCESS_UM:
            layer = next(layer for layer, tapered, length in pieces if tapered and length == longest)
            faults.append(f"{longest:.2f} um of {layer} drawn at the default width")
        results.append({"net": net, "rule": named.group(1) if named else None, "layers": layers, "wide_um": wide,
                        "narrow_um": sum(narrow), "longest_narrow_um": longest, "faults": faults})
    extra = sorted(name for name, statement in statements_of.items() if name not in wanted and "+ NONDEFAULTRULE" in statement)
    return results, problems, extra


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inputs", choices=("final", "latest"), default="final")
    parser.add_argument("--build", default="build")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--top-def", help="a top layout in place of the chosen one")
    parser.add_argument("--listed-utilization", type=float,
                        help="passed to the partition's floorplan check: a utilization miss listed up to this value")
    args = parser.parse_args()

    misses = []
    figures = {}
    environment = dict(os.environ)
    environment["PART_LEF"] = f"{args.build}/xcorr_part/xcorr_part.lef"
    environment["PART_LIB"] = f"{args.build}/xcorr_part/xcorr_part_slow_1p08V_125C.lib"
    if not Path(args.tech_lef).is_file():
        raise Missing(f"no technology LEF {args.tech_lef}")

    part_def = None
    for level in ("xcorr_part", "xcorr_top"):
        try:
            def_path = Path(args.top_def) if level == "xcorr_top" and args.top_def else layout(level, args.inputs, args.build)
        except Missing as error:
            print(f"MISS {level}: {error}")
            misses.append(f"{level} layout")
            continue
        print(f"{level}: {def_path}")
        if level == "xcorr_part":
            part_def = def_path
        elif part_def is None:
            print("MISS xcorr_top: no partition layout to give the partitions' outline")
            misses.append("xcorr_top partition outline")
            continue

        # floorplan, taps, layers and chains
        status, found = floorplan(level, def_path, environment, part_def if level == "xcorr_top" else None,
                                  listed=args.listed_utilization if level == "xcorr_part" else None)
        if status != 0:
            misses.append(f"{level} floorplan")
        if level == "xcorr_part":
            for name, value in (("utilization", found.get("utilization_synthesized")),
                                ("utilization_routed", found.get("utilization_layout")),
                                ("aspect", found.get("aspect"))):
                figures[f"xcorr_part_{name}"] = value

            # the placed figure, from the placed layout of the same run
            placed = def_path.with_name("4_place.def")
            if not placed.is_file():
                print(f"MISS xcorr_part placed utilization: {placed} not built")
                misses.append("xcorr_part placed layout")
            else:
                if placed.stat().st_mtime > def_path.stat().st_mtime:
                    print(f"note: {placed} is newer than {def_path}, so it may come from a later run")
                _, placed_figures = floorplan(level, placed, environment, echo=False)
                figures["xcorr_part_utilization_placed"] = placed_figures.get("utilization_layout")
                print(f"xcorr_part utilization: {found.get('utilization_synthesized')} of synthesized cells and macros (judged), "
                      f"{placed_figures.get('utilization_layout')} placed and {found.get('utilization_layout')} routed "
                      f"with the cells that the layout added")
        else:
            figures["top_channel_max_um"] = found.get("channel_max_um")
            for net in ("VDD", "VSS"):
                figures[f"top_taps_{net}"] = found.get(f"taps_{net}")
        unread = [name for name, value in figures.items() if value is None]
        if unread:
            print(f"MISS {level} floorplan figures not reported: {' '.join(unread)}")
            misses.append(f"{level} floorplan figures")
            for name in unread:
                del figures[name]

        # the grid on its planned layers
        design = read_def(def_path)
        present = set(design["supply_layers"])
        absent = sorted(GRID[level] - present)
        print(f"{'MISS' if absent else 'PASS'} {level} grid layers: {' '.join(sorted(present))}, needs {' '.join(sorted(GRID[level]))}")
        if absent:
            misses.append(f"{level} grid layers")

        # TopMetal2 spacing, on the merged shapes of the GDS
        gds = def_path.with_suffix(".gds")
        own = not (level == "xcorr_top" and args.top_def)
        if own and gds.is_file() and gds.stat().st_mtime >= def_path.stat().st_mtime:
            shapes, source = gds_topmetal2(gds), str(gds)
        elif own and args.inputs == "final":
            print(f"MISS {level} TopMetal2 spacing: {gds} {'is older than ' + str(def_path) if gds.is_file() else 'not built'}")
            misses.append(f"{level} TopMetal2 spacing")
            shapes = None
        else:
            shapes, source = [box for layer, box in design["supply_wires"] if layer == "TopMetal2"], f"{def_path} supply wires"
        if shapes is not None:
            close, wide = topmetal2(shapes)
            figures[f"{level}_topmetal2_close"] = close
            print(f"{'MISS' if close else 'PASS'} {level} TopMetal2 spacing: {close} places under {SPACE} um beside {wide} wide shapes, from {source}")
            if close:
                misses.append(f"{level} TopMetal2 spacing")

        # clock trunk: rule and drawn width
        results, problems, extra = trunks(def_path, args.tech_lef, level)
        for entry in results:
            print(f"  trunk net {entry['net']}: rule {entry['rule']}, {entry['wide_um']:.2f} um at the rule's width, "
                  f"{entry['narrow_um']:.2f} um narrow (longest {entry['longest_narrow_um']:.2f} um), "
                  f"on {' '.join(entry['layers'])}{'; ' + '; '.join(entry['faults']) if entry['faults'] else ''}")
        if extra:
            print(f"  nets with a non-default rule off the trunk: {' '.join(extra)}")
        failed = [entry for entry in results if entry["faults"]]
        doubled = len(results) - len(failed)
        figures[f"{level}_trunk_nets_doubled"] = f"{doubled}/{len(results)}"
        figures[f"{level}_trunk_narrow_max_um"] = f"{max((entry['longest_narrow_um'] for entry in results), default=0.0):.2f}"
        bad = problems + [f"{entry['net']} ({'; '.join(entry['faults'])})" for entry in failed]
        print(f"{'MISS' if bad or not results else 'PASS'} {level} clock trunk: {doubled} of {len(results)} nets on a double-width, "
              f"double-spacing rule and drawn at its width{': ' + ', '.join(bad) if bad else ''}")
        if bad or not results:
            misses.append(f"{level} clock trunk")

    for name, value in figures.items():
        print(f"FIGURE {name} {value}")
    print(f"{len(misses)} misses: {', '.join(misses)}" if misses else "0 misses")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Missing, Unreadable, OSError) as error:
        print(f"targets: {error}", file=sys.stderr)
        sys.exit(2)
