#!/usr/bin/env python3
import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

# 60% of the DC limit at 1.25 times peak current
SHARE = 0.60 / 1.25
NETS = ("VDD", "VSS")
SOURCE_PITCH = 100.0
FEED_LAYER = {"xcorr_part": "TopMetal1", "xcorr_top": "TopMetal2"}
ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = {"Metal1": "Via1", "Metal2": "Via2", "Metal3": "Via3", "Metal4": "Via4", "Metal5": "TopVia1", "TopMetal1": "TopVia2"}


class Missing(Exception):
    pass


def lef_limits(path):
    """DCCURRENTDENSITY of each layer, mA per um of width or per cut."""
    limits = {}
    layer = None
    kind = None
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if words[:1] == ["LAYER"] and len(words) > 1:
            layer, kind = words[1], None
        elif words[:1] == ["TYPE"] and layer:
            kind = words[1]
        elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"] and layer:
            limits[layer] = (float(words[2]), kind)
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
            layer = None
    return limits


def special_wires(path):
    """Supply wires by net: (layer, width, box) in um."""
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise Missing(f"{path} has no supply wiring")
    wires = {}
    segment = re.compile(r"(?:ROUTED|FIXED|NEW|COVER|SHIELD \S+) (\S+) (\d+)(?: \+ \S+ \S+)* \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)")
    for statement in section.group(1).split(";"):
        name = re.match(r"\s*- (\S+)", statement)
        if not name:
            continue
        for layer, width, x1, y1, x2, y2 in segment.findall(statement):
            if int(width) == 0:
                continue
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            half = int(width) / 2
            if y1 == y2:
                box = (min(x1, x2) - half, y1 - half, max(x1, x2) + half, y1 + half)
            else:
                box = (x1 - half, min(y1, y2) - half, x1 + half, max(y1, y2) + half)
            wires.setdefault(name.group(1), []).append((layer, int(width) / scale, tuple(value / scale for value in box)))
    return wires


def supply_vias(path, lef_cuts):
    """Supply vias by net and cut layer: (x, y, cuts) in um."""
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    shapes = dict(lef_cuts)
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for statement in (section.group(1).split(";") if section else []):
        name = re.match(r"\s*- (\S+)", statement)
        if not name:
            continue
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
        size = re.search(r"\+ CUTSIZE (\d+) (\d+)", statement)
        spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", statement)
        if layers:
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            width = (columns * int(size.group(1)) + (columns - 1) * int(spacing.group(1))) / scale if size and spacing else 1.0
            height = (rows * int(size.group(2)) + (rows - 1) * int(spacing.group(2))) / scale if size and spacing else 1.0
            shapes[name.group(1)] = (layers.group(2), rows * columns, width, height)
    vias = {}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for statement in section.group(1).split(";"):
        net = re.match(r"\s*- (\S+)", statement)
        if not net:
            continue
        for x, y, via in re.findall(r"\( (-?\d+) (-?\d+)(?: -?\d+)? \) ([A-Za-z]\S*)", statement):
            if via in shapes:
                layer, cuts, width, height = shapes[via]
                x, y = int(x) / scale, int(y) / scale
                vias.setdefault((net.group(1), layer), []).append((x - width / 2, y - height / 2, x + width / 2, y + height / 2, cuts))
    return vias


def lef_vias(path):
    """Cut layer and cut count of the technology LEF's own vias."""
    vias = {}
    name = None
    layers = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["VIA"] and len(words) > 1:
            name, layers = words[1], []
        elif name and words[:1] == ["LAYER"]:
            layers.append([words[1].rstrip(";"), 0])
        elif name and words[:1] == ["RECT"] and layers:
            layers[-1][1] += 1
        elif name and words[:1] == ["END"] and len(words) > 1 and words[1] == name:
            if len(layers) == 3:
                vias[name] = (layers[1][0], max(1, layers[1][1]), 1.0, 1.0)
            name = None
    return vias


BUCKET = 20.0


def buckets(items):
    """Boxes by layer key and 20 um tile, so that a point finds its neighbours fast."""
    index = {}
    for key, box, value in items:
        for column in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
            for row in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                index.setdefault((key, column, row), []).append((box, value))
    return index


def holding(index, key, x, y):
    margin = 1e-3
    return [(box, value) for box, value in index.get((key, int(x // BUCKET), int(y // BUCKET)), [])
            if box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin]


def cut_layer(first, second, order):
    low, high = sorted((order.index(first), order.index(second)))
    if high - low != 1:
        return None
    return CUTS[order[low]]


def supply_pins(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for statement in (section.group(1).split(";") if section else []):
        if not re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        net = re.search(r"\+ NET (\S+)", statement).group(1)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        for layer, left, bottom, right, top, x, y in shapes:
            left, bottom, right, top, x, y = (int(value) for value in (left, bottom, right, top, x, y))
            pins.append((net, layer, ((x + left) / scale, (y + bottom) / scale, (x + right) / scale, (y + top) / scale)))
    return pins


def sources(level, def_path, wires, net):
    """Feed points: the top's taps, or points along the partition's pin straps where the top's straps cross."""
    layer = FEED_LAYER[level]
    points = []
    if level == "xcorr_top":
        for name, pin_layer, box in supply_pins(def_path):
            if name == net and pin_layer == layer:
                points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, min(box[2] - box[0], box[3] - box[1])))
    else:
        for wire_layer, width, box in wires.get(net, []):
            if wire_layer != layer:
                continue
            vertical = box[3] - box[1] > box[2] - box[0]
            length = (box[3] - box[1]) if vertical else (box[2] - box[0])
            steps = max(1, int(length // SOURCE_PITCH))
            for step in range(steps):
                along = (step + 0.5) * length / steps
                x = (box[0] + box[2]) / 2 if vertical else box[0] + along
                y = box[1] + along if vertical else (box[1] + box[3]) / 2
                points.append((x, y, width))
    if not points:
        raise Missing(f"{def_path}: no {net} feed points on {layer}")
    return points


def total_power(report):
    for line in Path(report).read_text().splitlines():
        words = line.split()
        if words[:1] == ["Total"] and len(words) >= 5:
            return float(words[4])
    raise Missing(f"no total in {report}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runner", required=True)
    parser.add_argument("--level", required=True, choices=tuple(FEED_LAYER))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--workload-vcd", default="")
    parser.add_argument("--mbist-vcd", default="")
    parser.add_argument("--vcd-scope", default="")
    parser.add_argument("--spef", default="")
    parser.add_argument("--extra-lefs", default="")
    parser.add_argument("--extra-libs", default="")
    parser.add_argument("--scale", type=float, help="peak over the analysed current, given instead of measured")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if not Path(args.def_path).is_file():
        raise Missing(f"no layout {args.def_path}")
    limits = lef_limits(args.tech_lef)
    wires = special_wires(args.def_path)
    vias = supply_vias(args.def_path, lef_vias(args.tech_lef))
    for net in NETS:
        points = sources(args.level, args.def_path, wires, net)
        (out / f"{net}.vsrc").write_text("".join(f"{x:.3f}, {y:.3f}, {size:.3f}, {1.08 if net == 'VDD' else 0.0}\n" for x, y, size in points))
        print(f"{net}: {len(points)} feed points on {FEED_LAYER[args.level]}")

    # one grid run on the workload's activity, or the tool's default where none is given
    environment = dict(os.environ, OUT=str(out), DEF=args.def_path, MODE="func", SDC=f"constraints/{args.level}.sdc",
                       SPEF=args.spef, VCD=args.workload_vcd, VCD_SCOPE=args.vcd_scope,
                       EXTRA_LEFS=args.extra_lefs, EXTRA_LIBS=args.extra_libs, LEVEL=args.level)
    environment.setdefault("THREADS", "4")
    log = out / "grid.log"
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(args.runner) + ["scripts/signoff_extra/em_grid.tcl"], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL).returncode
    if status != 0:
        print("\n".join(log.read_text().splitlines()[-15:]))
        raise Missing(f"the grid analysis failed, see {log}")
    workload_power = total_power(out / "power.rpt")
    activity = "the workload's" if args.workload_vcd else "the tool's default (no workload activity given)"
    print(f"power {workload_power * 1e3:.1f} mW from {activity} activity")

    # peak current: the larger of the workload and the memory test
    if args.scale is not None:
        scale, basis = args.scale, "given"
    elif args.mbist_vcd:
        environment.update(VCD=args.mbist_vcd, MODE="mbist", OUT=str(out / "mbist"))
        (out / "mbist").mkdir(exist_ok=True)
        for net in NETS:
            (out / "mbist" / f"{net}.vsrc").write_text((out / f"{net}.vsrc").read_text())
        with open(out / "mbist" / "grid.log", "w") as handle:
            status = subprocess.run(shlex.split(args.runner) + ["scripts/signoff_extra/em_grid.tcl"], env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL).returncode
        if status != 0:
            raise Missing(f"the memory test's grid analysis failed, see {out / 'mbist' / 'grid.log'}")
        mbist_power = total_power(out / "mbist" / "power.rpt")
        scale, basis = max(1.0, mbist_power / workload_power), f"memory test {mbist_power * 1e3:.1f} mW"
    else:
        raise Missing("no activity of the memory test, so the peak current is unknown")
    print(f"peak scale {scale:.3f} ({basis})")

    worst_share = 0.0
    worst = None
    over = 0
    unmatched = 0
    pieces = 0
    for net in NETS:
        wire_index = buckets((layer, box, width) for layer, width, box in wires.get(net, []))
        via_index = buckets((layer, box[:4], (number, box)) for (name, layer), boxes in vias.items() if name == net
                            for number, box in enumerate(boxes))
        through = {}
        with open(out / f"{net}.em.csv") as handle:
            rows = list(csv.reader(handle))
        header = [name.strip().lower() for name in rows[0]]
        expected = ["node0 layer", "node0 x location", "node0 y location", "node1 layer", "node1 x location", "node1 y location", "current"]
        if header != expected:
            raise Missing(f"{net}.em.csv has the columns {header}, not {expected}")
        for row in rows[1:]:
            first, x1, y1, second, x2, y2, current = row
            x1, y1, x2, y2, current = float(x1), float(y1), float(x2), float(y2), abs(float(current))
            pieces += 1

            # a via array carries the sum of its pieces, shared by its cuts
            if first != second:
                layer = cut_layer(first, second, ORDER)
                found = holding(via_index, layer, x1, y1) if layer else []
                if not found:
                    unmatched += 1
                    if unmatched <= 3:
                        print(f"no via for {net} {first} to {second} at ({x1}, {y1})")
                    continue
                number, box = found[0][1]
                key = (layer, number)
                through[key] = (through.get(key, (0.0, box))[0] + current, box)
                continue

            # a wire piece, or a landing pad inside a via stack, by its narrow side
            found = holding(wire_index, first, x1, y1)
            found = [width for box, width in found if box[0] - 1e-3 <= x2 <= box[2] + 1e-3 and box[1] - 1e-3 <= y2 <= box[3] + 1e-3]
            if found:
                width = max(found)
            else:
                pads = [box for layer in CUTS.values() for box, _ in holding(via_index, layer, x1, y1)]
                if not pads:
                    unmatched += 1
                    if unmatched <= 3:
                        print(f"no wire for {net} {first} from ({x1}, {y1}) to ({x2}, {y2})")
                    continue
                width = max(min(box[2] - box[0], box[3] - box[1]) for box in pads)
            share = current * 1e3 * scale / (limits[first][0] * width)
            if share > SHARE:
                over += 1
            if share > worst_share:
                worst_share, worst = share, (net, first, (x1, y1, x2, y2), current)

        for (layer, _), (current, box) in through.items():
            share = current * 1e3 * scale / (limits[layer][0] * box[4])
            if share > SHARE:
                over += 1
            if share > worst_share:
                worst_share, worst = share, (net, f"{layer} ({box[4]} cuts)", box[:4], current)
    print(f"{pieces} pieces, {unmatched} without a matching wire or via, {over} wires or vias over {SHARE:.0%} of the limit at peak")
    if worst:
        net, layer, place, current = worst
        print(f"worst: {net} {layer} at {place}, {current * 1e3:.3f} mA before scaling")
    print(f"FIGURE em_{args.level}_worst_pct {100 * worst_share:.1f}")
    print(f"FIGURE em_{args.level}_over {over}")
    if unmatched:
        print(f"MISS {unmatched} pieces could not be matched to a wire or via")
    return 1 if over or unmatched or pieces == 0 else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Missing, OSError, ValueError, KeyError) as error:
        print(f"em: {error}", file=sys.stderr)
        sys.exit(2)
