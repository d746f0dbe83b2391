#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from em import (DROP_CORNER, NETS, PARTITIONS, SUPPLY_VOLTS, Missing, block_pins, grid_runs, judge, lef_limits,
                lef_vias, special_wires, supply_vias, taps, worst_drop, write_sources)

# 2% at 1.25 times the workload's power is 1.6% at the workload
DROP_LIMIT_PCT = 2.0 / 1.25
PREFIX = "p_"
POINT = re.compile(r"\( (-?\d+) (-?\d+)((?: -?\d+)?) \)")
ROUTE_POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)((?: -?\d+)?) \)")


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        raise Missing(f"{path} has no {name} section")
    return match


def statements(body):
    """The statements of a DEF section, each without its closing semicolon."""
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip()]


def moved(statement, dx, dy):
    def shift(match):
        return f"( {int(match.group(1)) + dx} {int(match.group(2)) + dy}{match.group(3)} )"
    return POINT.sub(shift, statement, count=1)


def moved_route(segment, dx, dy, vias):
    def shift(match):
        x = match.group(1) if match.group(1) == "*" else str(int(match.group(1)) + dx)
        y = match.group(2) if match.group(2) == "*" else str(int(match.group(2)) + dy)
        return f"( {x} {y}{match.group(3)} )"
    words = ROUTE_POINT.sub(shift, segment).split()
    if words and words[-1] in vias:
        words[-1] = PREFIX + words[-1]
    return " ".join(words)


def routes(statement):
    """Header and wire segments of one special net."""
    parts = re.split(r"\s(?=\+ ROUTED |\+ FIXED |\+ COVER |NEW )", statement)
    head = [part for part in parts if not re.match(r"\+ (ROUTED|FIXED|COVER) |NEW ", part)]
    segments = [re.sub(r"^(\+ (ROUTED|FIXED|COVER)|NEW) ", "", part) for part in parts if re.match(r"\+ (ROUTED|FIXED|COVER) |NEW ", part)]
    return " ".join(head), segments


def flat_def(top_path, part_path, target):
    """The top with each partition's cells and supply wiring in place of its block."""
    top = Path(top_path).read_text()
    part = Path(part_path).read_text()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \)", part, re.M)

    placements = {}
    top_components = section(top, "COMPONENTS", top_path)
    kept = []
    for statement in statements(top_components.group(2)):
        words = statement.split()
        if len(words) > 2 and words[1] in PARTITIONS and words[2] == "xcorr_part":
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if place.group(3) != "N":
                raise Missing(f"{words[1]} is placed {place.group(3)}; only N is handled")
            placements[words[1]] = (int(place.group(1)) - int(die.group(1)), int(place.group(2)) - int(die.group(2)))
        else:
            kept.append(statement)
    if sorted(placements) != list(PARTITIONS):
        raise Missing(f"{top_path} places {sorted(placements) or 'no partitions'}, expected {' '.join(PARTITIONS)}")

    part_components = statements(section(part, "COMPONENTS", part_path).group(2))
    components = list(kept)
    for instance, (dx, dy) in placements.items():
        for statement in part_components:
            name = statement.split()[1]
            components.append(moved(statement.replace(f"- {name} ", f"- {instance}/{name} ", 1), dx, dy))

    top_vias = statements(section(top, "VIAS", top_path).group(2))
    part_vias = statements(section(part, "VIAS", part_path).group(2))
    via_names = {statement.split()[1] for statement in part_vias}
    vias = top_vias + [statement.replace(f"- {statement.split()[1]} ", f"- {PREFIX}{statement.split()[1]} ", 1) for statement in part_vias]

    pins = [statement for statement in statements(section(top, "PINS", top_path).group(2))
            if re.search(r"\+ USE (POWER|GROUND)", statement)]

    part_nets = {statement.split()[1]: routes(statement) for statement in statements(section(part, "SPECIALNETS", part_path).group(2))}
    nets = []
    for statement in statements(section(top, "SPECIALNETS", top_path).group(2)):
        name = statement.split()[1]
        head, segments = routes(statement)
        if name not in part_nets:
            raise Missing(f"{part_path} has no supply net {name}")
        for instance, (dx, dy) in placements.items():
            segments += [moved_route(segment, dx, dy, via_names) for segment in part_nets[name][1]]
        nets.append(head + "\n      + ROUTED " + "\n      NEW ".join(segments))

    header = top[:section(top, "VIAS", top_path).start()]
    text = [header]
    for title, items in (("VIAS", vias), ("COMPONENTS", components), ("PINS", pins), ("SPECIALNETS", nets)):
        text.append(f"{title} {len(items)} ;\n")
        text += [f"    {item} ;\n" for item in items]
        text.append(f"END {title}\n")
    text.append("END DESIGN\n")
    Path(target).write_text("".join(text))
    cells = len(components) - len(kept)
    print(f"flat layout: {len(kept)} cells of the top and {cells} of the partitions, "
          f"{sum(len(part_nets[net][1]) for net in part_nets)} supply shapes of the partition placed {len(placements)} times")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runner", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--taps-per-rail", type=int, help="feed each rail from this many taps only")
    parser.add_argument("--drop-limit-pct", type=float, default=DROP_LIMIT_PCT, help="drop limit in percent")
    parser.add_argument("--label", default="flat", help="name of the figures")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in (args.top_def, args.part_def):
        if not Path(path).is_file():
            raise Missing(f"no layout {path}")
    summary_path = Path(args.power) / "power.json"
    if not summary_path.is_file():
        raise Missing(f"no power summary {summary_path}")
    em_corner = json.loads(summary_path.read_text())["em_corner"]

    layout = out / "flat.def"
    flat_def(args.top_def, args.part_def, layout)

    # six taps a rail, unless fewer are asked for
    feeds = {}
    for net in NETS:
        points = sorted(taps(args.top_def, net))
        if len(points) != 6:
            raise Missing(f"{args.top_def} has {len(points)} {net} taps on TopMetal2, not six")
        feeds[net] = points[:args.taps_per_rail] if args.taps_per_rail else points
        print(f"{net}: fed at {' '.join(f'({x:.1f}, {y:.1f})' for x, y, _ in feeds[net])}")

    # drop at the workload's power at the slow corner, current at the peak corner
    sessions = {"drop": (DROP_CORNER, ["workload"]), "em": (em_corner, ["workload", "mbist"])}
    for name, (corner, activities) in sessions.items():
        folder = out / name
        folder.mkdir(exist_ok=True)
        for activity in activities:
            source = Path(args.power) / "flat" / f"{activity}_{corner}.power"
            if not source.is_file():
                raise Missing(f"no cell powers {source}")
            (folder / f"{activity}.power").write_text(source.read_text())
            for net in NETS:
                write_sources(folder / f"{activity}_{net}.vsrc", feeds[net], SUPPLY_VOLTS[corner] if net == "VDD" else 0.0)
        print(f"{name}: {' and '.join(activities)} at {corner}")
        grid_runs(args.runner, layout, corner, activities, folder)

    status = 0
    volts = SUPPLY_VOLTS[DROP_CORNER]
    for net in NETS:
        drop, place = worst_drop(out / "drop" / f"workload_{net}.voltage.csv", volts, net)
        percent = 100 * drop / volts
        print(f"{net}: worst drop {1e3 * drop:.2f} mV at {place}")
        print(f"FIGURE {args.label}_{net}_drop_pct {percent:.3f}")
        if percent > args.drop_limit_pct:
            print(f"MISS {net} drops {percent:.2f}%, over {args.drop_limit_pct:g}%")
            status = 1

    limits = lef_limits(args.tech_lef)
    wires = special_wires(layout)
    vias = supply_vias(layout, lef_vias(args.tech_lef))
    print(f"{block_pins(out / 'em', wires)} supply pin shapes of blocks")
    return judge(["workload", "mbist"], out / "em", wires, vias, limits, args.label) or status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Missing, OSError, ValueError, KeyError) as error:
        print(f"flat supply: {error}", file=sys.stderr)
        sys.exit(2)
