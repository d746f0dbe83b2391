#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import re
import shutil
import struct
import sys
import zlib
from pathlib import Path

import numpy

NETS = ("VDD", "VSS")
MAP_TILES = 200
MAP_PIXELS = 800
# a tile spans at least two rows, so that each holds a rail of either net
TILE_MIN_UM = 10.0
EMPTY = (235, 235, 235)


class Missing(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"no report {path}")
    return path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def same_layout(report, layouts, signoff):
    """Sign-off records the digest of every input; each layout it read must be the one handed off."""
    inputs = report.get("inputs", {})
    for layout in layouts:
        if layout not in inputs:
            raise Missing(f"{signoff / 'report.json'} did not read {layout}")
        if inputs[layout] != digest(need(layout)):
            raise Missing(f"{signoff / 'report.json'} is of another {layout}; run sign-off again")


def newer(paths, layouts):
    """The project's own supply checks keep no digest, so their reports must be newer than the layouts."""
    for path in paths:
        for layout in layouts:
            if need(path).stat().st_mtime < need(layout).stat().st_mtime:
                raise Missing(f"{path} is older than {layout}; run the supply checks again")


def supply_volts(corner):
    match = re.search(r"(\d+)p(\d+)V", corner)
    if not match:
        raise Missing(f"no supply voltage in the corner name {corner}")
    return float(f"{match.group(1)}.{match.group(2)}")


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                           + chunk(b"IEND", b""))


def colours(fraction):
    """Blue through green and yellow to red as the fraction rises from 0 to 1."""
    stops = numpy.array([[0, 0, 200], [0, 170, 0], [230, 210, 0], [220, 0, 0]], dtype=float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.minimum(position.astype(int), len(stops) - 2)
    share = (position - low)[..., None]
    return (stops[low] * (1 - share) + stops[low + 1] * share).astype(numpy.uint8)


def drop_map(voltages, net, volts, png):
    """Picture of the worst drop in each tile of the die; gives the worst drop and where it is."""
    xs, ys, drops = [], [], []
    with open(need(voltages), newline="") as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(volts - voltage if net == "VDD" else voltage)
    if not drops:
        raise Missing(f"{voltages} holds no voltage")
    xs, ys, drops = numpy.array(xs), numpy.array(ys), numpy.array(drops)
    worst = int(numpy.argmax(drops))

    span_x = xs.max() - xs.min()
    span_y = ys.max() - ys.min()
    tile = max(max(span_x, span_y) / MAP_TILES, TILE_MIN_UM)
    across = int(span_x // tile) + 1
    down = int(span_y // tile) + 1
    columns = ((xs - xs.min()) // tile).astype(int)
    rows = ((ys.max() - ys) // tile).astype(int)
    grid = numpy.full((down, across), -1.0)
    numpy.maximum.at(grid, (rows, columns), drops)
    scale_up = max(1, MAP_PIXELS // max(across, down))
    grid = numpy.kron(grid, numpy.ones((scale_up, scale_up)))
    height, width = grid.shape

    # a scale bar on the right, from no drop at the foot to the worst at the head
    bar = 24
    pixels = numpy.full((height, width + bar + 8, 3), 255, dtype=numpy.uint8)
    scale = drops[worst] if drops[worst] > 0 else 1.0
    pixels[:, :width] = numpy.where((grid < 0)[..., None], numpy.array(EMPTY, dtype=numpy.uint8), colours(grid / scale))
    pixels[:, width + 8:] = colours(numpy.linspace(1.0, 0.0, height))[:, None, :]
    write_png(png, pixels)
    return drops[worst], xs[worst], ys[worst], len(drops)


def drop_lines(label, voltages, net, volts, png):
    drop, x, y, count = drop_map(voltages, net, volts, png)
    return [f"{label} {net}: worst drop {1e3 * drop:.2f} mV ({100 * drop / volts:.3f}% of {volts} V) at "
            f"({x:.1f}, {y:.1f}), over {count} supply pins; {png.name} runs from blue at no drop to red at the worst"]


def copy_em(em, out, layouts):
    newer([Path(em) / "layers.txt", Path(em) / "worst.txt"], layouts)
    for name in ("layers.txt", "worst.txt"):
        shutil.copyfile(Path(em) / name, out / f"em_{name}")
    lines = ["", "Supply current by layer, worst piece of each (em_layers.txt; em_worst.txt lists the 200 worst pieces)"]
    return lines + (Path(em) / "layers.txt").read_text().splitlines()


def level(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    signoff = Path(args.signoff)
    report = json.loads(need(signoff / "report.json").read_text())
    same_layout(report, args.layout, signoff)
    figures = report.get("figures", {})
    lines = [f"{args.level}: sign-off verdict {report.get('verdict')}, from {signoff}", ""]

    # timing reports of every mode and corner
    (out / "timing").mkdir(exist_ok=True)
    lines.append(f"{'mode':8} {'corner':18} {'setup slack (ns)':>17} {'hold slack (ns)':>16}")
    for mode in args.modes:
        for corner in args.corners:
            folder = signoff / "timing" / mode / corner
            need(folder / "setup.rpt")
            need(folder / "hold.rpt")
            for path in sorted(folder.glob("*.rpt")):
                shutil.copyfile(path, out / "timing" / f"{mode}_{corner}_{path.name}")
            setup = figures.get(f"setup_slack_{mode}_{corner}_ns")
            hold = figures.get(f"hold_slack_{mode}_{corner}_ns")
            if setup is None or hold is None:
                raise Missing(f"{signoff / 'report.json'} has no slack of {mode} at {corner}")
            lines.append(f"{mode:8} {corner:18} {setup:17.3f} {hold:16.3f}")

    # static drop at the workload's power, as sign-off found it
    lines.append("")
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    if not items:
        raise Missing(f"{signoff / 'report.json'} has no drop")
    lines += [f"sign-off {item['name']}: {item['status']}, {item['text']}" for item in items]
    volts = supply_volts(args.drop_corner)
    for net in NETS:
        lines += drop_lines("sign-off", signoff / "ir" / f"{net}.voltage.csv", net, volts, out / f"drop_{net}.png")

    lines += copy_em(args.em, out, args.layout)
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def flat(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    volts = supply_volts(args.drop_corner)
    lines = ["Both levels flat, fed at the six taps a rail", ""]
    newer([Path(args.drop) / f"workload_{net}.voltage.csv" for net in NETS], args.layout)
    for net in NETS:
        lines += drop_lines("flat", Path(args.drop) / f"workload_{net}.voltage.csv", net, volts, out / f"drop_{net}.png")
    lines += copy_em(args.em, out, args.layout)
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="final reports of a level for the hand-off, with drop maps")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("level", help="sign-off's timing and drop, and the level's own supply current")
    command.add_argument("--level", required=True)
    command.add_argument("--signoff", required=True, help="folder of the level's whole sign-off run")
    command.add_argument("--em", required=True, help="folder of the level's supply current check")
    command.add_argument("--modes", nargs="+", required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--drop-corner", required=True)
    command.add_argument("--layout", nargs="+", required=True, help="the level's final DEF and GDS")
    command.add_argument("--out", required=True)
    command = commands.add_parser("flat", help="drop and supply current of both levels flat")
    command.add_argument("--drop", required=True)
    command.add_argument("--em", required=True)
    command.add_argument("--drop-corner", required=True)
    command.add_argument("--layout", nargs="+", required=True, help="the final DEF of each level")
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        level(args) if args.command == "level" else flat(args)
    except Missing as error:
        print(f"handoff_reports: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
