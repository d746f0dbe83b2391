#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

# largest difference between a view and the routed layout that passes
TOLERANCE_PS = 25.0

# port groups by interface, first match wins; a trailing * matches a prefix
GROUPS = {
    "xcorr_top": [
        ("resets", ["rst_n", "s_axi_aresetn"]),
        ("ingress", ["in_*"]),
        ("time mark", ["time_mark"]),
        ("report", ["rpt_*"]),
        ("register interface", ["s_axi_*", "axi_clk_out", "irq"]),
        ("test", ["scan_*", "test_mode", "mbist_*"]),
    ],
    "xcorr_part": [
        ("samples", ["smp_*"]),
        ("Doppler", ["dop_*"]),
        ("dump", ["dmp_*"]),
        ("configuration", ["cfg_*"]),
        ("status", ["sts_*"]),
        ("memory test", ["bist_*"]),
        ("control", ["rst_n", "restart", "realign"]),
        ("test", ["scan_*", "test_mode"]),
    ],
}
COLUMNS = {
    "input": ("setup", "hold"),
    "output": ("clock to output, late", "clock to output, early"),
}
LABELS = [label for labels in COLUMNS.values() for label in labels]


def group_of(level, port):
    for name, patterns in GROUPS.get(level, []):
        for pattern in patterns:
            if port == pattern or (pattern.endswith("*") and port.startswith(pattern[:-1])):
                return name
    return "other"


def read_table(path):
    if not Path(path).is_file():
        sys.exit(f"check_views: no table {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"check_views: {path} times no port")
    return {row["port"]: row for row in rows}


def compare(args):
    mode = "" if args.mode == "func" else f" {args.mode}"
    failed = 0
    for corner in args.corners:
        layout = read_table(Path(args.dir) / f"{args.level}_{corner}_layout.tsv")
        view = read_table(Path(args.dir) / f"{args.level}_{corner}_view.tsv")
        if set(layout) != set(view):
            print(f"MISS {args.level}{mode} {corner}: ports differ: {sorted(set(layout) ^ set(view))[:10]}")
            failed += 1
            continue

        # largest difference in ps and its port, by group and figure
        worst = {}
        missing = []
        unchecked = {}
        for port, row in layout.items():
            group = group_of(args.level, port)
            for column, label in zip(("late_ns", "early_ns"), COLUMNS[row["direction"]]):
                ours, theirs = row[column], view[port][column]
                if ours == "-" and theirs == "-":
                    unchecked.setdefault(f"{group}, {label}", []).append(port)
                    continue
                if ours == "-" or theirs == "-":
                    missing.append(f"{port} {label} ({'layout' if ours != '-' else 'view'} only)")
                    continue
                difference = 1e3 * (float(theirs) - float(ours))
                key = (group, label)
                if key not in worst or abs(difference) > abs(worst[key][0]):
                    worst[key] = (difference, port)

        print(f"{args.level}{mode} at {corner}, view minus layout, largest difference by port group (ps)")
        print(f"  {'group':20} {'figure':24} {'ps':>8}  port")
        order = [name for name, _ in GROUPS.get(args.level, [])] + ["other"]
        for (group, label), (difference, port) in sorted(worst.items(), key=lambda item: (order.index(item[0][0]), LABELS.index(item[0][1]))):
            mark = "" if abs(difference) <= args.tolerance else "  over"
            print(f"  {group:20} {label:24} {difference:8.1f}  {port}{mark}")
        for figure, ports in unchecked.items():
            print(f"  no check on either side: {figure}: {' '.join(sorted(ports))}")
        largest = max((abs(difference) for difference, _ in worst.values()), default=0.0)
        tag = re.sub(r"_.*", "", corner)
        print(f"FIGURE views_{args.level}{mode.replace(' ', '_')}_{tag}_largest_difference_ps {largest:.1f}")
        for item in missing:
            print(f"MISS {args.level}{mode} {corner}: arc on one side only: {item}")
        over = [key for key, (difference, _) in worst.items() if abs(difference) > args.tolerance]
        for group, label in over:
            print(f"MISS {args.level}{mode} {corner}: {group}, {label}, {worst[(group, label)][0]:.1f} ps")
        failed += len(over) + len(missing)

    verdict = "FAIL" if failed else "PASS"
    print(f"views {args.level}{mode}: {verdict} against a tolerance of {args.tolerance:g} ps")
    return 1 if failed else 0


def lef_pins(path):
    """Pins of a LEF abstract with their use and port shapes, and the layers of its blockages."""
    pins = {}
    blocked = set()
    pin = None
    layer = None
    in_blockage = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = pins.setdefault(words[1], {"use": "SIGNAL", "shapes": []})
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in pins:
            pin = None
        elif words[0] == "OBS":
            in_blockage = True
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if in_blockage:
                blocked.add(layer)
        elif words[0] == "RECT" and pin is not None:
            pin["shapes"].append((layer, *(float(value) for value in words[1:5])))
        elif words[0] == "END" and in_blockage:
            in_blockage = False
    return pins, blocked


def routed_layers(path):
    """Layers that the DEF's wires and supply wires use."""
    layers = set()
    for line in open(path):
        match = re.search(r"(?:ROUTED|NEW|FIXED|COVER) (\w+)", line)
        if match:
            layers.add(match.group(1))
    return layers


def abstract(args):
    pins, blocked = lef_pins(args.lef)
    misses = []
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if net not in pins:
            misses.append(f"no pin {net}")
        elif pins[net]["use"] != use:
            misses.append(f"pin {net} is USE {pins[net]['use']}, not {use}")
    taps = 0
    if args.taps:
        for line in Path(args.taps).read_text().splitlines():
            net, side, layer, x, y = line.split()
            taps += 1
            shapes = pins.get(net, {"shapes": []})["shapes"]
            if not any(shape[0] == layer and abs((shape[1] + shape[3]) / 2 - float(x)) < 0.01
                       and abs((shape[2] + shape[4]) / 2 - float(y)) < 0.01 for shape in shapes):
                misses.append(f"no {net} pin on {layer} at the {side} tap ({x}, {y})")
    used = routed_layers(args.def_path)
    for layer in sorted(used - blocked):
        misses.append(f"layer {layer} is used but not blocked")
    supplies = [f"{net} USE {pins[net]['use']} with {len(pins[net]['shapes'])} shapes" for net in ("VDD", "VSS") if net in pins]
    print(f"{args.lef}: {len(pins)} pins, supply pins {', '.join(supplies)}, {taps} taps checked, "
          f"blockages on {', '.join(sorted(blocked))}")
    for miss in misses:
        print(f"MISS {miss}")
    print(f"abstract {args.lef}: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


def plant(args):
    """Adds a delay to every table of one pin's arcs, in a copy of a Liberty file."""
    text = Path(args.source).read_text()
    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        sys.exit(f"check_views: no pin {args.pin} in {args.source}")
    end = text.find('\n    pin("', start + 1)
    block = text[start:end]

    def shifted(table):
        return re.sub(r'"([-0-9.,e]+)"', lambda row: '"' + ",".join(
            f"{float(value) + args.add_ns:.5f}" for value in row.group(1).split(",")) + '"', table.group(0))

    changed, count = re.subn(r"(cell_rise|cell_fall)\([^)]*\) \{[^}]*\}", shifted, block)
    if not count:
        sys.exit(f"check_views: pin {args.pin} has no delay table")
    Path(args.out).write_text(text[:start] + changed + text[end:])
    print(f"{args.pin}: {args.add_ns} ns added to {count} delay tables")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("compare", help="a level's views against its layout, at each corner")
    command.add_argument("--level", required=True)
    command.add_argument("--dir", required=True, help="folder of LEVEL_CORNER_layout.tsv and _view.tsv")
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--mode", default="func", help="the mode that the views and the layout side were timed in")
    command.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    command = commands.add_parser("abstract", help="supply pins, taps and blockages of a LEF abstract")
    command.add_argument("lef")
    command.add_argument("--def", dest="def_path", required=True, help="the layout, for the layers it uses")
    command.add_argument("--taps", help="the supply taps of the floorplan, one a line: net side layer x y")
    command = commands.add_parser("plant", help="a copy of a Liberty file with one pin's delays lengthened")
    command.add_argument("source")
    command.add_argument("out")
    command.add_argument("--pin", required=True)
    command.add_argument("--add-ns", type=float, required=True)
    args = parser.parse_args()
    return {"compare": compare, "abstract": abstract, "plant": plant}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
