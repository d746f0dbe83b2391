#!/usr/bin/env python3
import argparse
import csv
import functools
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

# 60% of the DC limit at 1.25 times peak current
SHARE = 0.60 / 1.25
NETS = ("VDD", "VSS")
PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")
ACTIVITIES = ("workload", "mbist")
SUPPLY_VOLTS = {"slow_1p08V_125C": 1.08, "typ_1p20V_25C": 1.20, "fast_1p32V_m40C": 1.32}
DROP_CORNER = "slow_1p08V_125C"
SRAM_CORNERS = {"slow_1p08V_125C": "slow_1p08V_125C", "typ_1p20V_25C": "typ_1p20V_25C", "fast_1p32V_m40C": "fast_1p32V_m55C"}
DATASHEET_CORNERS = {"slow_1p08V_125C": "wc_1d08V_125C", "typ_1p20V_25C": "tc_1d20V_25C", "fast_1p32V_m40C": "bc_1d32V_m55C"}
CONTROL_PINS = ("A_CLK", "A_MEN", "A_WEN", "A_REN", "A_BIST_EN", "A_BIST_CLK", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN")
MACROS_EXPECTED = 18
SOURCE_PITCH = 100.0
FEED_LAYER = {"xcorr_part": "TopMetal1", "xcorr_top": "TopMetal2"}
ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = {"Metal1": "Via1", "Metal2": "Via2", "Metal3": "Via3", "Metal4": "Via4", "Metal5": "TopVia1", "TopMetal1": "TopVia2"}
GRID_SCRIPT = "scripts/signoff_extra/em_grid.tcl"
POWER_SCRIPT = "scripts/signoff_extra/em_power.tcl"


class Missing(Exception):
    pass


def figures(path):
    """FIGURE lines of a log, the last of each name."""
    if not Path(path).is_file():
        raise Missing(f"no log {path}")
    found = {}
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            found[words[1]] = float(words[2])
    return found


def need(found, name, path):
    if name not in found:
        raise Missing(f"{path} gives no FIGURE {name}")
    return found[name]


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


def def_scale(text):
    return float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def special_wires(path):
    """Supply wires by net: (layer, width, box) in um."""
    text = Path(path).read_text()
    scale = def_scale(text)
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
    scale = def_scale(text)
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


def cut_layer(first, second):
    low, high = sorted((ORDER.index(first), ORDER.index(second)))
    if high - low != 1:
        return None
    return CUTS[ORDER[low]]


def supply_pins(path):
    text = Path(path).read_text()
    scale = def_scale(text)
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


def taps(def_path, net, layer="TopMetal2"):
    """The top's supply pins on TopMetal2: centre and size in um."""
    return [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, min(box[2] - box[0], box[3] - box[1]))
            for name, pin_layer, box in supply_pins(def_path) if name == net and pin_layer == layer]


def sources(level, def_path, wires, net):
    """Feed points: the top's taps, or points along the partition's pin straps where the top's straps cross."""
    layer = FEED_LAYER[level]
    points = []
    if level == "xcorr_top":
        points = taps(def_path, net, layer)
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


def write_sources(path, points, volts):
    Path(path).write_text("".join(f"{x:.3f}, {y:.3f}, {size:.3f}, {volts}\n" for x, y, size in points))


def run_tool(runner, script, environment, log):
    environment = dict(os.environ, **environment)
    environment.setdefault("THREADS", "4")
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(runner) + [script], env=environment, stdout=handle,
                                stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL).returncode
    if status != 0:
        print("\n".join(Path(log).read_text(errors="replace").splitlines()[-15:]))
        raise Missing(f"{script} failed, see {log}")
    return Path(log).read_text(errors="replace")


def grid_runs(runner, def_path, corner, runs, out, extra_lefs=""):
    """The router's grid analysis of each run, on both rails; checks that every powered cell was found."""
    log = run_tool(runner, GRID_SCRIPT, {"OUT": str(out), "DEF": str(def_path), "CORNER": corner, "RUNS": " ".join(runs),
                                         "VOLTS": str(SUPPLY_VOLTS[corner]), "EXTRA_LEFS": extra_lefs}, out / "grid.log")
    for run in runs:
        match = re.search(rf"^run {run}: (\d+) cells of (\d+) not found, (\d+) cells without power, (\d+) of them with signal pins$", log, re.M)
        if not match:
            raise Missing(f"the grid analysis of {run} set no cell power, see {out / 'grid.log'}")
        unset, total, unpowered, logic = (int(value) for value in match.groups())
        print(f"{run}: power set on {total - unset} cells, {unpowered} fill cells left at their leakage")
        if unset:
            raise Missing(f"{unset} cells of the {run} power file are not in {def_path}")
        if logic:
            raise Missing(f"{logic} cells with signal pins in {def_path} have no power in the {run} file")


def block_pins(out, wires):
    """Adds the supply pins of blocks, as the grid analysis placed them, to the wires."""
    path = out / "block_pins.txt"
    if not path.is_file():
        raise Missing(f"no block pins {path}")
    count = 0
    for line in path.read_text().splitlines():
        net, layer, *box = line.split()
        box = tuple(float(value) for value in box)
        wires.setdefault(net, []).append((layer, min(box[2] - box[0], box[3] - box[1]), box))
        count += 1
    return count


def piece_currents(out, runs, net):
    """Current of each piece in each run, keyed by its two ends."""
    pieces = {}
    expected = ["node0 layer", "node0 x location", "node0 y location", "node1 layer", "node1 x location", "node1 y location", "current"]
    for index, run in enumerate(runs):
        path = out / f"{run}_{net}.em.csv"
        if not path.is_file():
            raise Missing(f"no currents {path}")
        with open(path) as handle:
            rows = csv.reader(handle)
            header = [name.strip().lower() for name in next(rows)]
            if header != expected:
                raise Missing(f"{path} has the columns {header}, not {expected}")
            for row in rows:
                key = tuple(row[:6])
                currents = pieces.get(key)
                if currents is None:
                    currents = pieces[key] = [0.0] * len(runs)
                currents[index] = abs(float(row[6]))
    return pieces


def judge(runs, out, wires, vias, limits, label):
    """Share of the DC limit of every supply wire and via at each run's current; prints the worst."""
    worst = [(0.0, None)] * len(runs)
    peak = (0.0, None)
    over = 0
    unmatched = 0
    count = 0
    ranking = []
    for net in NETS:
        wire_index = buckets((layer, box, width) for layer, width, box in wires.get(net, []))
        via_index = buckets((layer, box[:4], (number, box)) for (name, layer), boxes in vias.items() if name == net
                            for number, box in enumerate(boxes))
        arrays = {}
        checked = []
        for key, currents in piece_currents(out, runs, net).items():
            first, x1, y1, second, x2, y2 = key
            x1, y1, x2, y2 = float(x1), float(y1), float(x2), float(y2)
            count += 1

            # a via array carries the sum of its pieces, shared by its cuts
            if first != second:
                layer = cut_layer(first, second)
                found = holding(via_index, layer, x1, y1) if layer else []
                if not found:
                    unmatched += 1
                    if unmatched <= 5:
                        print(f"no via for {net} {first} to {second} at ({x1}, {y1})")
                    continue
                number, box = found[0][1]
                total, _ = arrays.get((layer, number), ([0.0] * len(runs), box))
                arrays[(layer, number)] = ([total[run] + currents[run] for run in range(len(runs))], box)
                continue

            # a wire piece, or a landing pad inside a via stack, by its narrow side
            found = holding(wire_index, first, x1, y1)
            found = [width for box, width in found if box[0] - 1e-3 <= x2 <= box[2] + 1e-3 and box[1] - 1e-3 <= y2 <= box[3] + 1e-3]
            if found:
                width = max(found)
            else:
                pads = [box for layer in CUTS.values() for box, _ in holding(via_index, layer, x1, y1)
                        if box[0] - 1e-3 <= x2 <= box[2] + 1e-3 and box[1] - 1e-3 <= y2 <= box[3] + 1e-3]
                if not pads:
                    unmatched += 1
                    if unmatched <= 5:
                        print(f"no wire for {net} {first} from ({x1}, {y1}) to ({x2}, {y2})")
                    continue
                width = max(min(box[2] - box[0], box[3] - box[1]) for box in pads)
            checked.append((currents, limits[first][0] * width, (net, first, f"{width:.2f} um wide", (x1, y1, x2, y2))))
        for (layer, _), (currents, box) in arrays.items():
            checked.append((currents, limits[layer][0] * box[4], (net, layer, f"{box[4]} cuts", tuple(round(value, 3) for value in box[:4]))))

        for currents, capacity, place in checked:
            shares = [current * 1e3 / capacity for current in currents]
            largest = max(shares)
            if largest > SHARE:
                over += 1
            for run, share in enumerate(shares):
                if share > worst[run][0]:
                    worst[run] = (share, place)
            if largest > peak[0]:
                peak = (largest, (place, [current * 1e3 for current in currents], capacity))
            ranking.append((largest, place, currents))

    ranking.sort(key=lambda item: -item[0])
    with open(out / "worst.txt", "w") as handle:
        handle.write(f"share of the DC limit  net  layer  size  place (um)  current (mA) in {' '.join(runs)}\n")
        for share, place, currents in ranking[:200]:
            net, layer, size, box = place
            handle.write(f"{100 * share:6.1f}%  {net} {layer} {size} {box} {' '.join(f'{1e3 * current:.3f}' for current in currents)}\n")

    # worst piece of each net on each layer and cut layer
    layers = {}
    for share, (net, layer, size, box), currents in ranking:
        pieces, worst_piece = layers.get((net, layer), (0, None))
        layers[(net, layer)] = (pieces + 1, worst_piece or (share, size, box, currents))
    levels = [name for metal in ORDER for name in (metal, CUTS.get(metal)) if name]
    with open(out / "layers.txt", "w") as handle:
        handle.write(f"net  layer  pieces  worst share of the DC limit  size  place (um)  current (mA) in {' '.join(runs)}\n")
        for (net, layer), (pieces, (share, size, box, currents)) in sorted(
                layers.items(), key=lambda item: (item[0][0], levels.index(item[0][1]) if item[0][1] in levels else len(levels))):
            handle.write(f"{net} {layer} {pieces} {100 * share:.1f}% {size} {box} {' '.join(f'{1e3 * current:.3f}' for current in currents)}\n")

    print(f"{count} pieces, {unmatched} without a matching wire or via, {over} wires or vias over {SHARE:.0%} of the limit at peak")
    for run, (share, place) in zip(runs, worst):
        print(f"FIGURE em_{label}_{run}_worst_pct {100 * share:.1f}")
    if peak[1]:
        (net, layer, size, box), currents, capacity = peak[1]
        print(f"worst: {net} {layer} {size} at {box}, "
              f"{' and '.join(f'{current:.3f} mA in {run}' for run, current in zip(runs, currents))}, limit {capacity:.3f} mA")
    print(f"FIGURE em_{label}_worst_pct {100 * peak[0]:.1f}")
    print(f"FIGURE em_{label}_over {over}")
    if unmatched:
        print(f"MISS {unmatched} pieces could not be matched to a wire or via")
    return 1 if over or unmatched or count == 0 else 0


def window(args):
    found = figures(args.log)
    start = need(found, "stream_start_ns", args.log)
    end = need(found, "stream_end_ns", args.log)

    # the bench counts time in nominal periods, and the window is passed on in edges
    first = round(start / args.period_ns + 0.5)
    last = round(end / args.period_ns + 0.5)
    if last <= first:
        raise Missing(f"{args.log}: the streaming window is empty")
    print(f"+activity_from_edge={first}")
    print(f"+activity_to_edge={last}")
    return 0


def instance_powers(path):
    """Total power of each cell in watts, by name without escapes."""
    if not Path(path).is_file():
        raise Missing(f"no cell powers {path}")
    powers = {}
    for entry in json.loads(Path(path).read_text()):
        powers[entry["name"].replace("\\", "")] = float(entry["total"])
    if not powers:
        raise Missing(f"{path} holds no cells")
    return powers


def write_powers(path, powers):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(f"{name} {value:.6e}\n" for name, value in sorted(powers.items())))


def split_levels(powers):
    """The partition's worst copy cell by cell, and the top with each partition as one block."""
    part = {}
    top = {}
    for name, value in powers.items():
        owner, _, inner = name.partition("/")
        if owner in PARTITIONS and inner:
            part[inner] = max(part.get(inner, 0.0), value)
            top[owner] = top.get(owner, 0.0) + value
        else:
            top[name] = value
    return part, top


def level_totals(powers):
    part, top = split_levels(powers)
    totals = {owner: 1e3 * top[owner] for owner in PARTITIONS}
    totals["xcorr_part worst copy"] = 1e3 * sum(part.values())
    totals["top cells"] = 1e3 * sum(value for name, value in top.items() if name not in PARTITIONS)
    totals["top with partitions"] = 1e3 * sum(top.values())
    return part, top, totals


def summarize(cells, out, label):
    """Corner totals, the corner of peak current and each level's power files."""
    summary = {"corners": {}, "levels": {}, "drop_levels": {}}
    current = {}
    for (activity, corner), powers in sorted(cells.items()):
        total = sum(powers.values())
        volts = SUPPLY_VOLTS[corner]
        current[activity, corner] = total / volts
        summary["corners"][f"{activity} {corner}"] = {"mw": 1e3 * total, "ma": 1e3 * total / volts}
        print(f"FIGURE {label}_{activity}_{corner}_mw {1e3 * total:.2f}")
        print(f"FIGURE {label}_{activity}_{corner}_ma {1e3 * total / volts:.2f}")
        write_powers(out / "flat" / f"{activity}_{corner}.power", powers)
    corner = max(SUPPLY_VOLTS, key=lambda name: max(current[activity, name] for activity in ACTIVITIES))
    print(f"peak current at {corner}: {1e3 * max(current[activity, corner] for activity in ACTIVITIES):.1f} mA")
    summary.update(em_corner=corner, drop_corner=DROP_CORNER, volts=SUPPLY_VOLTS)

    # the runs at the peak corner for current, the workload at the slow corner for drop
    for activity in ACTIVITIES:
        part, top, totals = level_totals(cells[activity, corner])
        write_powers(out / "xcorr_part" / f"{activity}.power", part)
        write_powers(out / "xcorr_top" / f"{activity}.power", top)
        summary["levels"][activity] = totals
        print(f"{activity} at {corner}: partitions {' '.join(f'{totals[owner]:.2f}' for owner in PARTITIONS)} mW, "
              f"top cells {totals['top cells']:.2f} mW")
    part, top, totals = level_totals(cells["workload", DROP_CORNER])
    write_powers(out / "xcorr_part" / f"workload_{DROP_CORNER}.power", part)
    write_powers(out / "xcorr_top" / f"workload_{DROP_CORNER}.power", top)
    summary["drop_levels"] = totals
    print(f"workload at {DROP_CORNER}: partition {totals['xcorr_part worst copy']:.2f} mW at its worst copy, "
          f"top cells {totals['top cells']:.2f} mW, top with partitions {totals['top with partitions']:.2f} mW")
    print(f"FIGURE {label}_xcorr_part_mw {totals['xcorr_part worst copy']:.2f}")
    print(f"FIGURE {label}_xcorr_top_mw {totals['top with partitions']:.2f}")
    (out / "power.json").write_text(json.dumps(summary, indent=1))
    return summary


def power(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # the netlist runs must have dumped the same stretch of stream as the RTL run
    counted = figures(args.count_log)
    activities = []
    for activity, log, vcd, scope in (("workload", args.workload_log, args.workload_vcd, args.workload_scope),
                                      ("mbist", args.mbist_log, args.mbist_vcd, args.mbist_scope)):
        found = figures(log)
        start, end = need(found, "activity_from_ns", log), need(found, "activity_to_ns", log)
        if activity == "workload":
            for name in ("activity_samples_at_start", "activity_samples_at_end"):
                if need(found, name, log) != need(counted, name, args.count_log):
                    raise Missing(f"{name} is {found[name]:.0f} in {log} but {counted[name]:.0f} in the RTL run")
            print(f"workload window {start:.1f} to {end:.1f} ns, samples {found['activity_samples_at_start']:.0f} "
                  f"to {found['activity_samples_at_end']:.0f} as in the RTL run")
        else:
            print(f"memory test window {start:.1f} to {end:.1f} ns")
        if not Path(vcd).is_file():
            raise Missing(f"no dump {vcd}")
        activities += [activity, vcd, scope]

    spef = {}
    for level, folder in (("TOP", args.top_dir), ("PART", args.part_dir)):
        for corner in SUPPLY_VOLTS:
            path = Path(folder) / f"final_{corner}.spef"
            if not path.is_file():
                raise Missing(f"no parasitics {path}")
        spef[level] = str(Path(folder) / "final_CORNER.spef")
        if not (Path(folder) / "final.v").is_file():
            raise Missing(f"no netlist {Path(folder) / 'final.v'}")
    if not Path(args.activity_hook).is_file():
        raise Missing(f"no activity hook {args.activity_hook}")
    run_tool(args.runner, POWER_SCRIPT, {"OUT": str(out), "CORNERS": " ".join(SUPPLY_VOLTS), "ACTIVITY_HOOK": args.activity_hook,
                                         "ACTIVITIES": " ".join(activities), "TOP_SPEF": spef["TOP"], "PART_SPEF": spef["PART"],
                                         "TOP_NETLIST": str(Path(args.top_dir) / "final.v"),
                                         "PART_NETLIST": str(Path(args.part_dir) / "final.v")}, out / "power.log")
    for activity in ACTIVITIES:
        annotation = (out / f"{activity}_annotation.rpt").read_text()
        unannotated = int(re.search(r"unannotated\s+(\d+)", annotation).group(1))
        print(f"{activity}: {unannotated} pins without activity from the dump")
        if unannotated:
            raise Missing(f"the {activity} dump leaves {unannotated} pins without activity")

    cells = {}
    for activity in ACTIVITIES:
        for corner in SUPPLY_VOLTS:
            cells[activity, corner] = instance_powers(out / f"{activity}_{corner}.json")
    summarize(cells, out, "supply")
    return 0


def level(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    summary_path = Path(args.power) / "power.json"
    if not summary_path.is_file():
        raise Missing(f"no power summary {summary_path}")
    corner = json.loads(summary_path.read_text())["em_corner"]
    if not Path(args.def_path).is_file():
        raise Missing(f"no layout {args.def_path}")
    limits = lef_limits(args.tech_lef)
    wires = special_wires(args.def_path)
    vias = supply_vias(args.def_path, lef_vias(args.tech_lef))

    # drop at the workload's power at the slow corner, current at the peak corner
    runs = []
    names = {"workload": f"workload_{DROP_CORNER}"} if args.drop else {activity: activity for activity in ACTIVITIES}
    if args.drop:
        corner = DROP_CORNER
    for run, name in names.items():
        source = Path(args.power) / args.level / f"{name}.power"
        if not source.is_file():
            raise Missing(f"no cell powers {source}")
        shutil.copyfile(source, out / f"{run}.power")
        runs.append(run)
    for net in NETS:
        points = sources(args.level, args.def_path, wires, net)
        for run in runs:
            write_sources(out / f"{run}_{net}.vsrc", points, SUPPLY_VOLTS[corner] if net == "VDD" else 0.0)
        print(f"{net}: {len(points)} feed points on {FEED_LAYER[args.level]}")
    print(f"corner {corner}" + ("" if args.drop else ", the one that draws the most current"))

    grid_runs(args.runner, args.def_path, corner, runs, out, args.extra_lefs)
    if args.drop:
        return judge_drop(out, corner, args.label or args.level, drop_limit(args))
    print(f"{block_pins(out, wires)} supply pin shapes of blocks")
    return judge(runs, out, wires, vias, limits, args.label or args.level)


def worst_drop(path, volts, net):
    """Largest drop at a cell pin, in volts, from the analysis's voltage file."""
    if not path.is_file():
        raise Missing(f"no voltages {path}")
    worst = (0.0, None)
    with open(path) as handle:
        rows = csv.reader(handle)
        header = [name.strip().lower() for name in next(rows)]
        if header[:1] != ["instance"] or header[-1] != "voltage":
            raise Missing(f"{path} has the columns {header}")
        for row in rows:
            drop = volts - float(row[-1]) if net == "VDD" else float(row[-1])
            if drop > worst[0]:
                worst = (drop, f"{row[0]} at ({row[3]}, {row[4]})")
    return worst


def drop_limit(args):
    if args.limit_pct is not None:
        return args.limit_pct
    if not args.limits:
        raise Missing("no drop limit: give --limits or --limit-pct")
    with open(args.limits, "rb") as handle:
        return float(tomllib.load(handle)["limits"]["ir_drop_pct"])


def judge_drop(out, corner, label, limit):
    status = 0
    volts = SUPPLY_VOLTS[corner]
    for net in NETS:
        drop, place = worst_drop(out / f"workload_{net}.voltage.csv", volts, net)
        percent = 100 * drop / volts
        print(f"{net}: worst drop {1e3 * drop:.3f} mV at {place}")
        print(f"FIGURE drop_{label}_{net}_pct {percent:.3f}")
        if percent > limit:
            print(f"MISS {net} drops {percent:.3f}%, over {limit}%")
            status = 1
    return status


def lib_group(text, kind, name):
    """Body of one Liberty group, such as a pin, with its braces balanced."""
    match = re.search(rf"\b{kind}\s*\(\s*\"?{re.escape(name)}\"?\s*\)\s*\{{", text)
    if not match:
        return None
    depth = 1
    for brace in re.finditer(r"[{}]", text[match.end():]):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[match.end():match.end() + brace.start()]
    raise Missing(f"{kind} {name} is not closed")


@functools.lru_cache(maxsize=None)
def access_energies(path, clock):
    """Energy of one rising clock edge in pJ for each (enable, write, read), and the leakage in W."""
    if not Path(path).is_file():
        raise Missing(f"no SRAM Liberty {path}")
    text = Path(path).read_text()
    if "1e-12 * J/toggle" not in text or '"1nW"' not in text:
        raise Missing(f"{path}: internal power is not in pJ a toggle, or leakage not in nW")
    pin = lib_group(text, "pin", clock)
    if pin is None:
        raise Missing(f"{path} has no pin {clock}")
    energies = {}
    for when, rise in re.findall(r'when\s*:\s*"([^"]*)"\s*;\s*rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*"?([-\d.eE+]+)', pin):
        prefix = "A_BIST_" if clock == "A_BIST_CLK" else "A_"
        expression = when.replace("!", " not ").replace("&", " and ").replace("|", " or ")
        for state in range(8):
            values = {f"{prefix}MEN": bool(state & 4), f"{prefix}WEN": bool(state & 2), f"{prefix}REN": bool(state & 1)}
            if eval(expression, {"__builtins__": {}}, values):
                energies[(state >> 2) & 1, (state >> 1) & 1, state & 1] = float(rise)
    if len(energies) != 8:
        raise Missing(f"{path}: the states of {clock} cover {len(energies)} of 8 cases")
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([-\d.eE+]+)", text, re.M)
    if not leakage:
        raise Missing(f"{path} gives no cell_leakage_power")
    return energies, 1e-9 * float(leakage.group(1))


def datasheet(path, corner):
    """The kit's datasheet figures at a corner: energy a cycle in pJ and leakage in W."""
    if not Path(path).is_file():
        return None
    text = Path(path).read_text(errors="replace")
    table = {}
    for line in text.splitlines():
        cells = [cell.strip() for cell in line.strip().strip("|").split("|")]
        if line.startswith("|") and len(cells) > 2:
            table[cells[0]] = cells[1:]
    corners = table.get("Power", [])
    if DATASHEET_CORNERS[corner] not in corners or "Leakage Power" not in table or "Total Typical Power" not in table:
        return None
    column = corners.index(DATASHEET_CORNERS[corner])
    return float(table["Total Typical Power"][column]), 1e-9 * float(table["Leakage Power"][column])


def sram_pins(netlist):
    """Each SRAM instance of a netlist with the nets on its clock and enable pins."""
    text = Path(netlist).read_text()
    found = []
    for master, name, body in re.findall(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        missing = [pin for pin in CONTROL_PINS if not pins.get(pin)]
        if missing:
            raise Missing(f"{netlist}: {name} leaves {' '.join(missing)} open")
        found.append({"master": master, "name": name.lstrip("\\"), "owner": "",
                      "pins": {pin: pins[pin] for pin in CONTROL_PINS}})
    return found


def vcd_accesses(path, scope, macros):
    """Rising clock edges of each macro's port by the state of its enables just before the edge."""
    scope = scope.split("/")
    stack = []
    signals = {}
    with open(path, "rb") as handle:
        for line in handle:
            words = line.decode(errors="replace").split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var" and stack[:len(scope)] == scope:
                owner = "/".join(stack[len(scope):])
                code, name = words[3], words[4]
                if words[5].startswith("["):
                    high, _, low = words[5][1:-1].partition(":")
                    signals[owner, name] = (code, int(high), int(low or high))
                else:
                    signals[owner, name] = (code, None, None)
            elif words[0] == "$enddefinitions":
                break

        # each pin as a constant, or as the code of its signal and the bit's place from the right
        def locate(owner, net):
            constant = re.fullmatch(r"1'[bh]([01])", net)
            if constant:
                return None, constant.group(1).encode()
            if (owner, net) in signals and signals[owner, net][1] is None:
                return signals[owner, net][0].encode(), 0
            bit = re.fullmatch(r"(\S+)\[(\d+)\]", net)
            if bit and (owner, bit.group(1)) in signals:
                code, high, low = signals[owner, bit.group(1)]
                return code.encode(), abs(int(bit.group(2)) - low)
            raise Missing(f"{path}: no signal {net} in {'/'.join(scope + ([owner] if owner else []))}")

        ports = []
        for index, macro in enumerate(macros):
            pins = {pin: locate(macro["owner"], net) for pin, net in macro["pins"].items()}
            for port, prefix, active in (("functional", "A_", b"0"), ("memory test", "A_BIST_", b"1")):
                ports.append((index, port, pins[f"{prefix}CLK"], pins["A_BIST_EN"], active,
                              [pins[f"{prefix}{name}"] for name in ("MEN", "WEN", "REN")]))
        tracked = {pin[0] for port in ports for pin in [port[2], port[3]] + port[5] if pin[0]}
        clocks = {}
        vectors = {code.encode() for code, high, _ in signals.values() if high is not None}
        for number, port in enumerate(ports):
            if port[2][0] is None or port[2][0] in vectors:
                raise Missing(f"{macros[port[0]]['name']} has its clock on a constant or a bit of a vector")
            clocks.setdefault(port[2][0], []).append(number)

        state = {}
        changes = {}
        counts = [{} for _ in ports]
        edges = [0] * len(ports)

        # a vector's value is extended on the left with 0, or with its first bit where that is x or z
        def value(pin):
            code, place = pin
            if code is None:
                return place
            word = state.get(code, b"x")
            if place < len(word):
                return word[len(word) - 1 - place:len(word) - place]
            return word[:1] if word[:1] in (b"x", b"z") else b"0"

        def settle():
            for code, new in changes.items():
                if code in clocks and state.get(code) == b"0" and new == b"1":
                    for number in clocks[code]:
                        _, _, _, enable, active, controls = ports[number]
                        edges[number] += 1
                        if value(enable) != active:
                            continue
                        key = tuple(value(pin) for pin in controls)
                        counts[number][key] = counts[number].get(key, 0) + 1
            state.update(changes)
            changes.clear()

        for line in handle:
            first = line[:1]
            if first == b"#":
                settle()
            elif first in (b"0", b"1", b"x", b"z"):
                code = line[1:].rstrip()
                if code in tracked:
                    changes[code] = first
            elif first == b"b":
                word, _, code = line[1:].rstrip().partition(b" ")
                if code in tracked:
                    changes[code] = word
        settle()
    return ports, counts, edges


def sram(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    summary_path = Path(args.power) / "power.json"
    if not summary_path.is_file():
        raise Missing(f"no power summary {summary_path}")
    inner = sram_pins(args.part_netlist)
    macros = [dict(macro, owner=part) for part in PARTITIONS for macro in inner] + sram_pins(args.top_netlist)
    part_count = len(inner)
    print(f"{len(macros)} SRAMs: {part_count} in each partition and {len(macros) - 4 * part_count} at the top")
    if len(macros) != MACROS_EXPECTED:
        raise Missing(f"{len(macros)} SRAMs in the netlists, expected {MACROS_EXPECTED}")

    # accesses in each run's window, by port and by the enables at the edge
    windows = {}
    accesses = {}
    for activity, log, vcd, scope in (("workload", args.workload_log, args.workload_vcd, args.workload_scope),
                                      ("mbist", args.mbist_log, args.mbist_vcd, args.mbist_scope)):
        found = figures(log)
        seconds = 1e-9 * (need(found, "activity_to_ns", log) - need(found, "activity_from_ns", log))
        if not Path(vcd).is_file():
            raise Missing(f"no dump {vcd}")
        ports, counts, edges = vcd_accesses(vcd, scope, macros)
        if min(edges) == 0:
            raise Missing(f"{vcd}: an SRAM clock never rises")
        windows[activity] = seconds
        accesses[activity] = {}
        for (index, port, *_), count, edge in zip(ports, counts, edges):
            unknown = sum(number for key, number in count.items() if not all(bit in (b"0", b"1") for bit in key))
            if unknown:
                raise Missing(f"{vcd}: {macros[index]['owner']}/{macros[index]['name']} has {unknown} edges "
                              f"with an unknown enable on its {port} port")
            states = {tuple(int(bit) for bit in key): number for key, number in count.items()}
            accesses[activity].setdefault(index, {})[port] = {"edges": edge, "states": states}
        print(f"{activity}: {1e9 * seconds:.1f} ns, {max(edges)} clock edges at the SRAMs")

    # one energy per rising edge with the macro enabled, and the leakage, at each corner
    baseline = {}
    cells = {}
    table = []
    for activity in ACTIVITIES:
        for corner in SUPPLY_VOLTS:
            source = Path(args.power) / "flat" / f"{activity}_{corner}.power"
            if not source.is_file():
                raise Missing(f"no cell powers {source}")
            powers = {}
            for line in source.read_text().splitlines():
                name, power = line.rsplit(" ", 1)
                powers[name] = float(power)
            baseline[activity, corner] = dict(powers)
            for index, macro in enumerate(macros):
                label = f"{macro['owner']}/{macro['name']}" if macro["owner"] else macro["name"]
                if label not in powers:
                    raise Missing(f"{source} has no power for {label}")
                library = Path(args.sram_libs) / f"{macro['master']}_{SRAM_CORNERS[corner]}.lib"
                energy = 0.0
                counted = {"reads": 0, "writes": 0, "both": 0, "idle": 0}
                for port, clock in (("functional", "A_CLK"), ("memory test", "A_BIST_CLK")):
                    energies, leakage = access_energies(library, clock)
                    for (enable, write, read), number in accesses[activity][index][port]["states"].items():
                        if enable:
                            energy += number * energies[1, write, read]
                            counted["both" if write and read else "writes" if write else "reads" if read else "idle"] += number
                powers[label] = args.scale * (1e-12 * energy / windows[activity] + leakage)
                energies, leakage = access_energies(library, "A_CLK")
                sheet = datasheet(Path(args.sram_libs).parent / "doc" / f"{macro['master']}.txt", corner)
                table.append({"activity": activity, "corner": corner, "macro": label, "master": macro["master"], **counted,
                              "per_second": sum(counted.values()) / windows[activity], "liberty_w": baseline[activity, corner][label],
                              "access_w": powers[label], "leakage_w": leakage, "read_pj": energies[1, 0, 1],
                              "write_pj": energies[1, 1, 0], "datasheet": sheet,
                              "datasheet_w": sheet and 1e-12 * sheet[0] * sum(counted.values()) / windows[activity] + sheet[1]})
            cells[activity, corner] = powers

    # by macro at the drop corner, and the totals both ways
    print(f"SRAMs at the workload, {DROP_CORNER}, each access at its Liberty energy"
          + (f", every SRAM's current times {args.scale}" if args.scale != 1 else ""))
    print("macro  reads  writes  read and write  enabled idle  accesses a us  read pJ  write pJ  Liberty model mW  per access mW")
    for row in table:
        if row["activity"] == "workload" and row["corner"] == DROP_CORNER:
            print(f"{row['macro']}  {row['reads']}  {row['writes']}  {row['both']}  {row['idle']}  {1e-6 * row['per_second']:.2f}  "
                  f"{row['read_pj']:.2f}  {row['write_pj']:.2f}  {1e3 * row['liberty_w']:.4f}  {1e3 * row['access_w']:.4f}")
    for master in sorted({row["master"] for row in table}):
        for corner in SUPPLY_VOLTS:
            row = next(row for row in table if row["master"] == master and row["corner"] == corner)
            sheet = row["datasheet"]
            print(f"{master} {corner}: read {row['read_pj']:.2f} pJ, write {row['write_pj']:.2f} pJ, leakage {1e6 * row['leakage_w']:.3f} uW"
                  + (f"; datasheet {sheet[0]:.2f} pJ a cycle, leakage {1e6 * sheet[1]:.3f} uW" if sheet else "; no datasheet figure"))
    for activity in ACTIVITIES:
        for corner in SUPPLY_VOLTS:
            before = sum(row["liberty_w"] for row in table if row["activity"] == activity and row["corner"] == corner)
            after = sum(row["access_w"] for row in table if row["activity"] == activity and row["corner"] == corner)
            print(f"FIGURE sram_{activity}_{corner}_liberty_mw {1e3 * before:.3f}")
            print(f"FIGURE sram_{activity}_{corner}_access_mw {1e3 * after:.3f}")
            rows = [row for row in table if row["activity"] == activity and row["corner"] == corner]
            if all(row["datasheet_w"] for row in rows):
                print(f"FIGURE sram_{activity}_{corner}_datasheet_mw {1e3 * sum(row['datasheet_w'] for row in rows):.3f}")
    liberty = level_totals(baseline["workload", DROP_CORNER])[2]
    summary = summarize(cells, out, "supply_sram")
    for name in ("xcorr_part worst copy", "top cells", "top with partitions", *PARTITIONS):
        print(f"{name} at {DROP_CORNER}: {liberty[name]:.2f} mW with the Liberty model, "
              f"{summary['drop_levels'][name]:.2f} mW with one energy an access")
    (out / "sram.json").write_text(json.dumps({"windows_s": windows, "scale": args.scale, "macros": table,
                                                "liberty_levels": liberty}, indent=1))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("window", help="the streaming window of an RTL workload run, in clock edges")
    command.add_argument("log")
    command.add_argument("--period-ns", type=float, required=True)

    command = commands.add_parser("power", help="power of every cell in both runs at every corner")
    command.add_argument("--runner", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--top-dir", required=True)
    command.add_argument("--part-dir", required=True)
    command.add_argument("--count-log", required=True)
    command.add_argument("--workload-log", required=True)
    command.add_argument("--workload-vcd", required=True)
    command.add_argument("--mbist-log", required=True)
    command.add_argument("--mbist-vcd", required=True)
    command.add_argument("--activity-hook", required=True, help="Tcl file whose read_activity proc reads a dump of nets")
    command.add_argument("--workload-scope", default="xcorr_tb/dut")
    command.add_argument("--mbist-scope", default="xcorr_mbist_tb/dut")

    command = commands.add_parser("level", help="electromigration of one level's grid, or its static drop")
    command.add_argument("--runner", required=True)
    command.add_argument("--level", required=True, choices=tuple(FEED_LAYER))
    command.add_argument("--def", dest="def_path", required=True)
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--power", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--extra-lefs", default="")
    command.add_argument("--drop", action="store_true", help="static drop at the workload and the slow corner in place of current")
    command.add_argument("--limits", help="limits file whose ir_drop_pct bounds the drop")
    command.add_argument("--limit-pct", type=float, help="drop limit in percent, in place of the limits file's")
    command.add_argument("--label", help="name of the figures, the level's by default")

    command = commands.add_parser("sram", help="the power files again, with each SRAM at one access energy per access")
    command.add_argument("--power", required=True, help="folder of the power step")
    command.add_argument("--out", required=True)
    command.add_argument("--top-netlist", required=True)
    command.add_argument("--part-netlist", required=True)
    command.add_argument("--sram-libs", required=True, help="folder of the SRAM Liberty files")
    command.add_argument("--workload-log", required=True)
    command.add_argument("--workload-vcd", required=True)
    command.add_argument("--mbist-log", required=True)
    command.add_argument("--mbist-vcd", required=True)
    command.add_argument("--workload-scope", default="xcorr_tb/dut")
    command.add_argument("--mbist-scope", default="xcorr_mbist_tb/dut")
    command.add_argument("--scale", type=float, default=1.0, help="every SRAM's power times this")

    args = parser.parse_args()
    return {"window": window, "power": power, "level": level, "sram": sram}[args.command](args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Missing, OSError, ValueError, KeyError) as error:
        print(f"em: {error}", file=sys.stderr)
        sys.exit(2)
