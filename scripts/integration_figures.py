#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import shlex
import statistics
import subprocess
import sys
import tomllib
from datetime import datetime, timezone
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
HELPER = "scripts/integration_figures.tcl"
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "mbist", "shift", "capture")
RAILS = ("VDD", "VSS")
SIDES = ("west", "east", "south", "north")

# the specification's drop, 2% at 1.25 times the workload's power, and its
# current limit, 60% of the DC limit at 1.25 times peak current
DROP_TARGET_PCT = 2.0
LOAD_SCALE = 1.25
CURRENT_SHARE = 0.60 / LOAD_SCALE

# the parallel run beyond which the kit's TM2.bR applies
PARALLEL_RUN_UM = 50.0

SUPPLY_LAYER = "TopMetal2"
BRIDGE_LAYER = "TopMetal1"


class Missing(Exception):
    pass


def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"no {what}: {path}")
    return path


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def newer(path, than, what):
    if Path(path).stat().st_mtime < Path(than).stat().st_mtime:
        raise Missing(f"{what} {path} is older than the layout {than}")


def stamp_time(path):
    return datetime.fromtimestamp(Path(path).stat().st_mtime, timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def figure(text, name, where):
    found = re.findall(rf"^FIGURE {re.escape(name)} (\S+)$", text, re.M)
    if not found:
        raise Missing(f"{where} gives no figure {name}")
    return float(found[-1])


# sign-off reports

def report_figure(report, name):
    if name not in report["figures"]:
        raise Missing(f"{report['path']} gives no figure {name}")
    return report["figures"][name]


def signoff_report(folder, level, build, sdc=None):
    path = need(Path(folder) / "report.json", f"sign-off report of {level}")
    report = json.loads(path.read_text())
    layout = Path(build) / level / "final.def"
    judged = report.get("inputs", {}).get(f"build/{level}/final.def")
    if judged is None:
        raise Missing(f"{path} judged no layout of {level}; it is not a whole run")
    if judged != digest(layout):
        raise Missing(f"{path} judged another layout than {layout}")
    if sdc is not None:
        sdc_digest = report["inputs"].get(f"constraints/{level}.sdc")
        if sdc_digest != digest(sdc):
            raise Missing(f"{path} was run with other constraints than {sdc}")
    for key in ("verdict", "release", "figures"):
        if key not in report:
            raise Missing(f"{path} has no {key}")
    report["path"] = path
    return report


# timer sessions

def run_helper(timer, work, build, sdc, threads, view, corner, mode):
    environment = dict(os.environ, BUILD=str(build), OUT=str(work), VIEW=view, CORNER=corner, MODE=mode,
                       SDC=str(sdc), THREADS=str(threads))
    Path(work).mkdir(parents=True, exist_ok=True)
    log = Path(work) / f"{view}_{corner}_{mode}.log"
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(timer) + ["-no_init", "-exit", HELPER], cwd=REPO, env=environment,
                                stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL).returncode
    if status != 0:
        tail = "\n".join(log.read_text(errors="replace").splitlines()[-8:])
        raise Missing(f"the timer failed on the {view} view at {corner} in {mode} (exit {status}), see {log}\n{tail}")
    print(f"timer: {view} view, {corner}, {mode}")


def read_arrivals(path):
    groups = {}
    forwarded = None
    for line in need(path, "clock arrivals").read_text().splitlines():
        words = line.split()
        if words[0] == "forwarded_clock_text":
            rise = re.search(r"\(axi_clk_out \^\) r ([0-9.]+):([0-9.]+)", line)
            fall = re.search(r"\(axi_clk_out v\) r ---:--- f ([0-9.]+):([0-9.]+)", line)
            if not rise or not fall:
                raise Missing(f"{path} gives no edge of axi_clk_out")
            forwarded = (float(rise.group(1)), float(rise.group(2)), float(fall.group(1)), float(fall.group(2)))
            continue
        group, name, early, late = words
        if group in ("register", "sram"):
            group += "_partition" if name.startswith("u_part") else "_top"
        groups.setdefault(group, {})[name] = (float(early), float(late))
    return groups, forwarded


def spread(groups, name, where):
    arrivals = groups.get(name)
    if not arrivals:
        raise Missing(f"{where} gives no clock pins of the group {name}")
    early = min(value[0] for value in arrivals.values())
    late = max(value[1] for value in arrivals.values())
    mean = statistics.fmean((value[0] + value[1]) / 2 for value in arrivals.values())
    return early, late, mean


# constraints as the timer wrote them

def read_constraints(path):
    text = need(path, "written constraints").read_text()
    statements = re.sub(r"\\\n\s*", " ", text).splitlines()
    ports = {}
    clocks = set()
    port_names = lambda statement: [name for group in re.findall(r"get_ports \{([^}]*)\}", statement) for name in group.split()]
    for statement in statements:
        words = statement.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("create_clock", "create_generated_clock"):
            target = re.search(r"\[get_ports \{([^}]*)\}\]$", statement)
            if target:
                clocks.update(target.group(1).split())
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", statement).group(1)
            bound = "max" if " -max" in statement else "min"
            reference = re.search(r"-reference_pin \[get_pins \{(\S+)\}\]", statement)
            for name in port_names(statement):
                entry = ports.setdefault(name, {})
                entry[bound] = float(words[1])
                entry["clock"] = clock + (" fall" if "-clock_fall" in statement else "")
                entry["reference"] = reference.group(1) if reference else None
        elif words[0] == "set_max_delay" and "-from" in statement:
            value = float(words[-1])
            for name in port_names(statement):
                ports.setdefault(name, {})["max_delay"] = value
        elif words[0] == "set_driving_cell":
            cell = re.search(r"-lib_cell (\S+)", statement).group(1)
            for name in port_names(statement):
                ports.setdefault(name, {})["driver"] = cell
        elif words[0] == "set_load":
            for name in port_names(statement):
                ports.setdefault(name, {})["load"] = float(re.search(r"-pin_load (\S+)", statement).group(1))
    return ports, clocks


# layout

def def_section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        raise Missing(f"{path} has no {name} section")
    return match.group(1)


def read_layout(path):
    text = need(path, "layout").read_text()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / scale for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]

    pins = {}
    for statement in def_section(text, "PINS", path).split(";"):
        name = re.search(r"- (\S+) \+ NET", statement)
        if not name:
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", statement).group(1)
        shapes = []
        for layer, x1, y1, x2, y2, x, y in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N", statement):
            x, y = int(x) / scale, int(y) / scale
            shapes.append((layer, x + int(x1) / scale, y + int(y1) / scale, x + int(x2) / scale, y + int(y2) / scale))
        if not shapes:
            raise Missing(f"{path}: pin {name.group(1)} is not placed, or not in orientation N")
        pins[name.group(1)] = {"direction": direction, "shapes": shapes}

    masters = {}
    for line in def_section(text, "COMPONENTS", path).splitlines():
        words = line.split()
        if len(words) > 2 and words[0] == "-":
            masters[words[1]] = words[2]

    vias = {}
    for statement in def_section(text, "VIAS", path).split(";"):
        name = re.search(r"- (\S+)", statement)
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) (\S+) (\S+)\s+\+ CUTSPACING (\d+) (\d+)\s+\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)\s+\+ ROWCOL (\d+) (\d+)", statement)
        if not name or not rule:
            continue
        cut_x, cut_y, bottom, _, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y, rows, columns = rule.groups()
        width = (int(columns) * int(cut_x) + (int(columns) - 1) * int(space_x)) / scale
        height = (int(rows) * int(cut_y) + (int(rows) - 1) * int(space_y)) / scale
        vias[name.group(1)] = {bottom: (width / 2 + int(bottom_x) / scale, height / 2 + int(bottom_y) / scale),
                               top: (width / 2 + int(top_x) / scale, height / 2 + int(top_y) / scale)}

    # supply wires and via landings by net and layer
    supply = []
    for statement in def_section(text, "SPECIALNETS", path).split(";"):
        net = re.match(r"\s*- (\S+)", statement)
        if not net:
            continue
        for layer, width, x1, y1, x2, y2 in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", statement):
            if int(width) == 0:
                continue
            half = int(width) / scale / 2
            x1, y1 = int(x1) / scale, int(y1) / scale
            x2 = x1 if x2 == "*" else int(x2) / scale
            y2 = y1 if y2 == "*" else int(y2) / scale
            supply.append((net.group(1), layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
        for x, y, via in re.findall(r"\( (-?\d+) (-?\d+) \) (\S+)", statement):
            for layer, (half_x, half_y) in vias.get(via, {}).items():
                x0, y0 = int(x) / scale, int(y) / scale
                supply.append((net.group(1), layer, x0 - half_x, y0 - half_y, x0 + half_x, y0 + half_y))

    # signal nets: connections of every net that ends at a port, and wires on
    # the bridge layer
    nets = {}
    bridge = []
    for statement in def_section(text, "NETS", path).split(";\n"):
        head = re.match(r"\s*- (\S+)((?:\s*\( \S+ \S+ \))+)", statement)
        if not head:
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", head.group(2))
        if any(instance == "PIN" for instance, _ in connections):
            nets[head.group(1)] = connections
        if BRIDGE_LAYER in statement:
            for x1, y1, x2, y2 in re.findall(rf"(?:ROUTED|NEW) {BRIDGE_LAYER} (?:TAPER )?\( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)", statement):
                x1, y1 = int(x1) / scale, int(y1) / scale
                x2 = x1 if x2 == "*" else int(x2) / scale
                y2 = y1 if y2 == "*" else int(y2) / scale
                bridge.append((head.group(1), BRIDGE_LAYER, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return {"die": die, "pins": pins, "masters": masters, "supply": supply, "nets": nets, "bridge_signals": bridge}


def side_of(shape, die):
    _, x1, y1, x2, y2 = shape
    if x1 <= die[0] + 1e-3:
        return "west", (y1 + y2) / 2
    if x2 >= die[2] - 1e-3:
        return "east", (y1 + y2) / 2
    if y1 <= die[1] + 1e-3:
        return "south", (x1 + x2) / 2
    if y2 >= die[3] - 1e-3:
        return "north", (x1 + x2) / 2
    raise Missing(f"a pin at ({x1}, {y1}) is not on an edge of the die")


# libraries

def tap_reaches_edge(supply, die, rail, box):
    """A tap's pin may stand inside the die, with a stub of its rail on the
    supply layer from the pin to the edge: the rail's shapes that span the
    tap's whole width must cover the lane from the pin to the edge."""
    north = box[1] > (die[1] + die[3]) / 2
    low, high = (box[3], die[3]) if north else (die[1], box[1])
    spans = sorted((max(shape[1], low), min(shape[3], high)) for net, layer, *shape in supply
                   if net == rail and layer == SUPPLY_LAYER and shape[0] <= box[0] + 1e-3 and shape[2] >= box[2] - 1e-3
                   and shape[3] >= low and shape[1] <= high)
    covered = low
    for start, end in spans:
        if start > covered + 1e-3:
            break
        covered = max(covered, end)
    return covered >= high - 1e-3


def lef_pins(paths):
    """Gate and diffusion area of every macro pin, in um2."""
    areas = {}
    for path in paths:
        macro = pin = None
        for line in need(path, "LEF").read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
                areas.setdefault((macro, pin), [0.0, 0.0])
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[:1] == ["ANTENNAGATEAREA"]:
                areas[(macro, pin)][0] += float(words[1])
            elif pin and words[:1] == ["ANTENNADIFFAREA"]:
                areas[(macro, pin)][1] += float(words[1])
    return areas


def lef_layers(path):
    layers = {}
    layer = None
    for line in need(path, "technology LEF").read_text().splitlines():
        words = line.split("#")[0].split()
        if line.startswith("LAYER ") and len(words) > 1:
            layer = words[1]
            layers[layer] = {}
        elif layer and len(words) > 1 and words[0] in ("WIDTH", "SPACING", "DIRECTION") and words[0] not in layers[layer]:
            layers[layer][words[0]] = words[1]
        elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            layers[layer]["DC"] = float(words[2])
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
            layer = None
    return layers


def abstract_obstructions(path):
    text = need(path, "abstract of the top").read_text()
    body = re.search(r"^  OBS\n(.*?)^  END$", text, re.S | re.M)
    if not body:
        raise Missing(f"{path} has no obstructions")
    boxes = {}
    layer = None
    for line in body.group(1).splitlines():
        words = line.replace(";", "").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            x1, y1, x2, y2 = map(float, words[1:5])
            old = boxes.get(layer, (x1, y1, x2, y2))
            boxes[layer] = (min(old[0], x1), min(old[1], y1), max(old[2], x2), max(old[3], y2))
    return boxes


# supply

def tap_currents(path, taps):
    """Current out of each tap, in mA: the sum over the grid's resistors that
    leave the tap's square on the supply layer."""
    currents = [0.0] * len(taps)
    with open(need(path, "grid currents")) as handle:
        rows = csv.reader(handle)
        header = next(rows)
        if len(header) != 7 or header[-1].strip().lower() != "current":
            raise Missing(f"{path} has the columns {header}")
        for row in rows:
            if row[0] != SUPPLY_LAYER and row[3] != SUPPLY_LAYER:
                continue
            ends = ((row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5])))
            for index, (x1, y1, x2, y2) in enumerate(taps):
                inside = [layer == SUPPLY_LAYER and x1 - 1e-3 <= x <= x2 + 1e-3 and y1 - 1e-3 <= y <= y2 + 1e-3 for layer, x, y in ends]
                if inside[0] != inside[1]:
                    currents[index] += abs(float(row[6])) * 1e3
    return currents


def worst_drop(path, volts, rail):
    worst = None
    with open(need(path, "grid voltages")) as handle:
        rows = csv.reader(handle)
        header = [name.strip().lower() for name in next(rows)]
        if header[-1] != "voltage":
            raise Missing(f"{path} has the columns {header}")
        for row in rows:
            drop = volts - float(row[-1]) if rail == "VDD" else float(row[-1])
            worst = drop if worst is None else max(worst, drop)
    if worst is None:
        raise Missing(f"{path} holds no voltages")
    return worst


def worst_share(path):
    for line in need(path, "list of the worst supply pieces").read_text().splitlines()[1:]:
        match = re.match(r"\s*([0-9.]+)%", line)
        if match:
            return float(match.group(1))
    raise Missing(f"{path} lists no piece")


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


# text

def number(value, digits=3):
    return f"{value:,.{digits}f}"


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return lines


def bus_name(base, bits):
    if bits == [None]:
        return f"``{base}``"
    bits = sorted(bits)
    if bits == list(range(bits[0], bits[-1] + 1)):
        return f"``{base}[{bits[-1]}:{bits[0]}]``" if len(bits) > 1 else f"``{base}[{bits[0]}]``"
    return f"``{base}[{','.join(str(bit) for bit in bits)}]``"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--signoff-top")
    parser.add_argument("--signoff-part")
    parser.add_argument("--checks")
    parser.add_argument("--sdc", default="constraints/xcorr_top.sdc")
    parser.add_argument("--limits", nargs=2, default=["signoff/xcorr_top.limits.toml", "signoff/xcorr_part.limits.toml"])
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    build = Path(args.build).resolve()
    work = Path(args.work).resolve()
    checks = Path(args.checks).resolve() if args.checks else build / "checks"
    sdc = Path(args.sdc).resolve()
    for name in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(name):
            raise Missing(f"{name} is not set")
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
    tech_lef = platform / "lef/sg13g2_tech.lef"
    cell_lef = platform / "lef/sg13g2_stdcell.lef"
    top_def = build / "xcorr_top/final.def"
    part_def = build / "xcorr_part/final.def"

    # every input first, so that a missing one stops the run before the timer
    inputs = [top_def, part_def, build / "xcorr_top/final.v", build / "xcorr_part/final.v",
              build / "xcorr_part/xcorr_part.lef", build / "xcorr_top/taps.rpt", build / "xcorr_top/floorplan.rpt", sdc,
              tech_lef, cell_lef, *map(Path, args.limits)]
    for corner in CORNERS.values():
        inputs += [build / f"xcorr_top/final_{corner}.spef", build / f"xcorr_part/final_{corner}.spef",
                   build / f"xcorr_part/xcorr_part_{corner}.lib"]
    for path in inputs:
        need(path, "input")
    top_report = signoff_report(args.signoff_top or build / "signoff/xcorr_top", "xcorr_top", build, sdc)
    part_report = signoff_report(args.signoff_part or build / "signoff/xcorr_part", "xcorr_part", build)

    supply = checks / "supply"
    power_path = need(supply / "power/power.json", "power summary of the supply checks")
    stamp = need(supply / "power.stamp", "input record of the supply checks").read_text()
    for path in (top_def, part_def):
        if f"{digest(path)}  build/{path.parent.name}/{path.name}" not in stamp:
            raise Missing(f"the supply checks in {supply} were run on another layout than {path}")
    logs = {"scan": checks / "scan/run.log", "mbist": checks / "mbist/run.log", "targets": checks / "targets/check.log"}
    for mode in MODES:
        for corner in ("slow", "fast"):
            logs[f"flat {mode} {corner}"] = checks / f"flat/flat_{mode}_{corner}.log"
    for key, path in logs.items():
        need(path, f"log of the own check {key}")
        newer(path, top_def, "the own check's log")

    # timer sessions
    work.mkdir(parents=True, exist_ok=True)
    run_helper(args.timer, work, build, sdc, args.threads, "abstract", CORNERS["slow"], "func")
    for corner in CORNERS.values():
        for view in ("block", "flat"):
            run_helper(args.timer, work / corner, build, sdc, args.threads, view, corner, "func")
    for mode in MODES[1:]:
        run_helper(args.timer, work / CORNERS["slow"], build, sdc, args.threads, "block", CORNERS["slow"], mode)

    out = [f".. Generated by scripts/integration_figures.py from the build in {args.build} (top layout sha256 "
           f"{digest(top_def)[:12]}, sign-off report of {stamp_time(top_report['path'])}). Do not edit.", ""]

    # status
    out += [".. begin status", ""]
    rows = []
    for level, report in (("xcorr_part", part_report), ("xcorr_top", top_report)):
        rows.append([f"``{level}``", f"SIGNOFF {report['verdict']}", "release" if report["release"] else "whole run",
                     f"{report_figure(report, 'setup_slack_ns'):+.3f} ns", f"{report_figure(report, 'hold_slack_ns'):+.3f} ns",
                     stamp_time(report["path"])])
    out += table(["level", "verdict", "run", "worst setup", "worst hold", "report written"], rows)
    out.append("")
    passed = all(report["verdict"] == "PASS" for report in (part_report, top_report))
    released = all(report["release"] for report in (part_report, top_report))
    if passed and released:
        out.append("Both levels passed the release run of the sign-off, and the block is released.")
    elif passed:
        out.append("Both levels passed a whole run of the sign-off and are signed off. The release run is not "
                   "recorded in this build.")
    else:
        out.append("The block is not signed off, because at least one level did not pass its whole run of the sign-off.")
    out += ["", ".. end status", ""]

    # own checks
    scan_text = logs["scan"].read_text()
    chains = [int(length) for length in re.findall(r"^chain \d+: length (\d+),", scan_text, re.M)]
    if len(chains) != 8:
        raise Missing(f"{logs['scan']} gives {len(chains)} chain lengths, not eight")
    mbist_text = logs["mbist"].read_text()
    mbist_cycles = int(figure(mbist_text, "mbist_cycles", logs["mbist"]))
    mbist_passed = int(figure(mbist_text, "mbist_macros_passed", logs["mbist"]))
    flat = {}
    for mode in MODES:
        for corner in ("slow", "fast"):
            text = logs[f"flat {mode} {corner}"].read_text()
            for check in ("setup", "hold"):
                flat[(mode, corner, check)] = figure(text, f"flat_{mode}_{corner}_{check}_wns_ns", logs[f"flat {mode} {corner}"])
    misses = re.findall(r"^\s*(\d+) misses$", logs["targets"].read_text(), re.M)
    if not misses:
        raise Missing(f"{logs['targets']} gives no count of misses")
    em_worst = {name: worst_share(supply / folder / "worst.txt") for name, folder in
                (("xcorr_part", "em/xcorr_part"), ("xcorr_top", "em/xcorr_top"), ("flat", "flat/em"))}
    for folder in ("em/xcorr_part", "em/xcorr_top", "flat/em"):
        newer(supply / folder / "worst.txt", power_path, "the current check's result")

    out += [".. begin own checks", ""]
    worst_setup = min(flat[key] for key in flat if key[2] == "setup")
    worst_hold = min(flat[key] for key in flat if key[2] == "hold")
    rows = [
        ["flat timing, both levels, four modes, slow and fast", f"worst setup {worst_setup:+.3f} ns, worst hold {worst_hold:+.3f} ns"],
        ["scan shift through every chain", f"{int(figure(scan_text, 'scan_chains_passed', logs['scan']))} of 8 chains, "
                                           f"{min(chains):,} to {max(chains):,} flops"],
        ["memory test on the final netlists", f"{mbist_passed} of 18 macros pass in {mbist_cycles:,} cycles"],
        ["floorplan, taps, TopMetal2 spacing, trunks, restart latency", f"{sum(int(count) for count in misses)} misses"],
        ["supply current at peak, partition, top and flat", f"{em_worst['xcorr_part']:.1f}%, {em_worst['xcorr_top']:.1f}% and "
         f"{em_worst['flat']:.1f}% of the DC limit, against {100 * CURRENT_SHARE:.0f}%"],
    ]
    out += table(["check", "result"], rows)
    out += ["", ".. end own checks", ""]

    # clock insertion
    arrivals = {}
    forwarded = {}
    for short, corner in CORNERS.items():
        block_path = work / corner / "arrivals_block_func.txt"
        flat_path = work / corner / "arrivals_flat_func.txt"
        block_groups, forwarded[short] = read_arrivals(block_path)
        flat_groups, _ = read_arrivals(flat_path)
        if forwarded[short] is None:
            raise Missing(f"no edge of axi_clk_out at {corner}")
        top_block = spread(block_groups, "register_top", block_path)
        top_flat = spread(flat_groups, "register_top", flat_path)
        if abs(top_block[2] - top_flat[2]) > 0.005:
            raise Missing(f"the top's registers arrive at {top_block[2]:.3f} ns in the block view and "
                          f"{top_flat[2]:.3f} ns in the flat view at {corner}")
        if len(flat_groups.get("sram_partition", {})) != 16 or len(block_groups.get("partition", {})) != 4:
            raise Missing(f"expected 16 partition SRAMs and 4 partition clock pins at {corner}")
        arrivals[short] = {
            "top registers": top_flat,
            "partition registers": spread(flat_groups, "register_partition", flat_path),
            "all registers": spread({"all": {**flat_groups["register_top"], **flat_groups["register_partition"]}}, "all", flat_path),
            "port registers": spread(block_groups, "port_register", block_path),
            "magnitude SRAMs": spread(flat_groups, "sram_top", flat_path),
            "partition SRAMs": spread(flat_groups, "sram_partition", flat_path),
            "partition clock pins": spread(block_groups, "partition", block_path),
        }
        counts = {name: len(group) for name, group in flat_groups.items()}
        counts["port registers"] = len(block_groups["port_register"])

    func_ports, func_clocks = read_constraints(work / CORNERS["slow"] / "constraints_func.sdc")
    references = {entry["reference"] for entry in func_ports.values() if entry.get("reference")}
    if len(references) != 1:
        raise Missing(f"the port budgets on clk refer to {len(references)} registers, not one")
    reference = references.pop()
    reference_arrival = {}
    for short, corner in CORNERS.items():
        groups, _ = read_arrivals(work / corner / "arrivals_block_func.txt")
        if reference not in groups["register_top"]:
            raise Missing(f"the reference register {reference} has no arrival at {corner}")
        reference_arrival[short] = sum(groups["register_top"][reference]) / 2

    out += [".. begin clock insertion", ""]
    rows = []
    labels = [("partition clock pins", "partition clock pins (4)"),
              ("top registers", f"top registers ({counts['register_top']:,})"),
              ("partition registers", f"partition registers ({counts['register_partition']:,})"),
              ("port registers", f"registers at the signal ports ({counts['port registers']:,})"),
              ("magnitude SRAMs", "magnitude SRAMs (2)"),
              ("partition SRAMs", "partition SRAMs (16)")]
    for key, label in labels:
        rows.append([label] + [f"{number(arrivals[short][key][0])} to {number(arrivals[short][key][1])}" for short in CORNERS])
    rows.append(["mean of all registers"] + [number(arrivals[short]["all registers"][2]) for short in CORNERS])
    rows.append(["skew of all registers"] + [number(arrivals[short]["all registers"][1] - arrivals[short]["all registers"][0]) for short in CORNERS])
    rows.append(["skew of the port registers"] + [number(arrivals[short]["port registers"][1] - arrivals[short]["port registers"][0]) for short in CORNERS])
    rows.append([f"reference register ``{reference.rsplit('/', 1)[0]}``"] + [number(reference_arrival[short]) for short in CORNERS])
    signoff_mean = []
    for short, corner in CORNERS.items():
        signoff_mean.append(number(report_figure(top_report, f"clock_arrival_clk_func_{corner}_ns")))
    rows.append(["mean of the top registers in sign-off"] + signoff_mean)
    rows.append(["``axi_clk_out`` rising edge at its pin"] + [f"{number(forwarded[short][0])} to {number(forwarded[short][1])}" for short in CORNERS])
    rows.append(["``axi_clk_out`` falling edge at its pin"] + [f"{number(forwarded[short][2])} to {number(forwarded[short][3])}" for short in CORNERS])
    out += table(["clock pins, in ns after the edge at ``clk``", "slow", "typical", "fast"], rows, [46, 18, 18, 18])
    out += ["", ".. end clock insertion", ""]

    # ports
    layout = read_layout(top_def)
    die = layout["die"]
    floorplan = dict(re.findall(r"^(die_width_um|die_height_um) (\S+)$", (build / "xcorr_top/floorplan.rpt").read_text(), re.M))
    if len(floorplan) != 2 or abs(float(floorplan["die_width_um"]) - (die[2] - die[0])) > 0.01 \
            or abs(float(floorplan["die_height_um"]) - (die[3] - die[1])) > 0.01:
        raise Missing(f"the floorplan report gives a die of {floorplan}, the layout {die}")
    budgets = {"func": (func_ports, func_clocks)}
    for mode in MODES[1:]:
        budgets[mode] = read_constraints(work / CORNERS["slow"] / f"constraints_{mode}.sdc")
    rows_by_key = {}
    for name, pin in layout["pins"].items():
        if pin["direction"] == "INOUT":
            continue
        side, position = side_of(pin["shapes"][0], die)
        cells = []
        for mode in MODES:
            ports, clocks = budgets[mode]
            entry = ports.get(name, {})
            if name in clocks:
                cells.append("clock")
            elif "max_delay" in entry:
                cells.append(f"{entry['max_delay']:.3f} from the pin")
            elif "max" in entry:
                if entry.get("min", 0.0) != 0.0:
                    raise Missing(f"{name} has a minimum external delay of {entry['min']} ns in {mode}")
                cells.append(f"{entry['max']:.3f} on ``{entry['clock']}``")
            else:
                raise Missing(f"{name} has no budget in the {mode} constraints")
        entry = func_ports.get(name, {})
        if pin["direction"] == "INPUT":
            electrical = entry.get("driver")
            if not electrical:
                raise Missing(f"input {name} has no driving cell in the constraints")
            electrical = f"``{electrical}``"
        else:
            if "load" not in entry:
                raise Missing(f"output {name} has no load in the constraints")
            electrical = f"{1e3 * entry['load']:.0f} fF"
        base, bit = (re.match(r"^(.*)\[(\d+)\]$", name).groups() if name.endswith("]") else (name, None))
        key = (base, pin["direction"].lower(), side, pin["shapes"][0][0], tuple(cells), electrical)
        group = rows_by_key.setdefault(key, {"bits": [], "positions": []})
        group["bits"].append(int(bit) if bit is not None else None)
        group["positions"].append(position)
    rows = []
    for key, group in sorted(rows_by_key.items(), key=lambda item: (SIDES.index(item[0][2]), min(item[1]["positions"]))):
        base, direction, side, layer, cells, electrical = key
        low, high = min(group["positions"]), max(group["positions"])
        axis = "y" if side in ("west", "east") else "x"
        place = f"{axis} {low:,.2f}" if low == high else f"{axis} {low:,.2f} to {high:,.2f}"
        rows.append([bus_name(base, group["bits"]), direction[:-3] if direction == "output" else direction[:2],
                     side, layer, place, *cells, electrical])
    out += [".. begin ports", ""]
    out += table(["port", "dir", "side", "layer", "place (um)", *(f"{mode} (ns)" for mode in MODES), "driver or load"], rows,
                 [18, 5, 6, 8, 14, 11, 11, 11, 11, 9])
    out += ["", ".. end ports", ""]

    # antenna
    areas = lef_pins([cell_lef, build / "xcorr_part/xcorr_part.lef"])
    antenna = {}
    for name, pin in layout["pins"].items():
        if pin["direction"] != "INPUT":
            continue
        connections = layout["nets"].get(name)
        if connections is None:
            raise Missing(f"input {name} has no net in {top_def}")
        gate = diode = 0.0
        cells = set()
        for instance, terminal in connections:
            if instance == "PIN":
                continue
            master = layout["masters"].get(instance)
            if master is None or (master, terminal) not in areas:
                raise Missing(f"{instance} {terminal} on input {name} has no LEF pin")
            gate += areas[(master, terminal)][0]
            diode += areas[(master, terminal)][1]
            if areas[(master, terminal)][0] > 0:
                cells.add(master)
        base = re.sub(r"\[\d+\]$", "", name)
        entry = antenna.setdefault(base, {"pins": 0, "gate": [], "diode": [], "cells": set(), "open": 0})
        entry["pins"] += 1
        if len(connections) == 1:
            entry["open"] += 1
            continue
        if gate <= 0:
            raise Missing(f"input {name} reaches no gate")
        entry["gate"].append(gate)
        entry["diode"].append(diode)
        entry["cells"] |= cells
    rows = []
    for base, entry in sorted(antenna.items(), key=lambda item: item[0]):
        gates = f"{min(entry['gate']):.4f}" if min(entry["gate"]) == max(entry["gate"]) else f"{min(entry['gate']):.4f} to {max(entry['gate']):.4f}"
        if entry["open"]:
            gates += f", and none on {entry['open']} unconnected pins"
        with_diode = sum(1 for value in entry["diode"] if value > 0)
        diode = "none" if not with_diode else f"{max(entry['diode']):.4f} on {with_diode} of {entry['pins']}"
        rows.append([f"``{base}``", str(entry["pins"]), ", ".join(f"``{cell}``" for cell in sorted(entry["cells"])), gates, diode])
    out += [".. begin antenna", ""]
    out += table(["input", "pins", "first cell", "gate area (um2)", "diode area (um2)"], rows, [28, 8, 28, 18, 18])
    out += ["", ".. end antenna", ""]

    # routing over the block
    obstructions = abstract_obstructions(work / "xcorr_top.lef")
    layers = lef_layers(tech_lef)
    metals = [layer for layer, rule in layers.items() if rule.get("DC") and "WIDTH" in rule and layer.startswith(("Metal", "TopMetal"))]
    missing = [layer for layer in metals if layer not in obstructions]
    bands = {}
    for side in SIDES:
        edge = {"west": lambda box: box[0] - die[0], "east": lambda box: die[2] - box[2],
                "south": lambda box: box[1] - die[1], "north": lambda box: die[3] - box[3]}[side]
        bands[side] = min(edge(obstructions[layer]) for layer in obstructions)
    out += [".. begin routing", ""]
    rows = [[layer, "whole die" if layer in obstructions and all(abs(value) < 1e-6 for value in (obstructions[layer][0], obstructions[layer][1], die[2] - obstructions[layer][2], die[3] - obstructions[layer][3]))
             else (f"x {obstructions[layer][0]:,.2f} to {obstructions[layer][2]:,.2f}, y {obstructions[layer][1]:,.2f} to {obstructions[layer][3]:,.2f}" if layer in obstructions else "free")]
            for layer in metals]
    out += table(["layer", "obstructed over the block"], rows, [30, 70])
    out.append("")
    open_bands = [f"{width:.2f} um along the {side} edge" for side, width in bands.items() if width > 1e-6]
    if missing:
        out.append(f"The abstract leaves {', '.join(missing)} free over the whole block.")
    elif open_bands:
        out.append(f"Every layer is obstructed over the die except a band of {' and '.join(open_bands)}, "
                   f"which holds no shape of the block.")
    else:
        out.append("Every layer is obstructed over the whole die.")
    out += ["", ".. end routing", ""]

    # supply taps and current
    power = json.loads(power_path.read_text())
    taps = {rail: [] for rail in RAILS}
    for rail in RAILS:
        for layer, x1, y1, x2, y2 in layout["pins"][rail]["shapes"] if rail in layout["pins"] else []:
            if layer != SUPPLY_LAYER:
                raise Missing(f"a {rail} tap on {layer}")
            taps[rail].append((x1, y1, x2, y2))
        if len(taps[rail]) != 6:
            raise Missing(f"{top_def} has {len(taps[rail])} {rail} taps, not six")
        taps[rail].sort(key=lambda box: (box[1] < (die[1] + die[3]) / 2, box[0]))
    report_taps = re.findall(r"^(VDD|VSS) (north|south) TopMetal2 ([0-9.]+) ([0-9.]+)$", (build / "xcorr_top/taps.rpt").read_text(), re.M)
    for rail, side, x, y in report_taps:
        if not any(abs((box[0] + box[2]) / 2 - float(x)) < 1e-3 and abs((box[1] + box[3]) / 2 - float(y)) < 1e-3 for box in taps[rail]):
            raise Missing(f"the grid stage's tap {rail} ({x}, {y}) is not a pin of {top_def}")
    if len(report_taps) != 12:
        raise Missing(f"{build / 'xcorr_top/taps.rpt'} lists {len(report_taps)} taps, not twelve")

    em_corner = power["em_corner"]
    drop_corner = power["drop_corner"]
    runs = {("workload", drop_corner): supply / "flat/drop", ("workload", em_corner): supply / "flat/em", ("mbist", em_corner): supply / "flat/em"}
    currents = {}
    for (activity, corner), folder in runs.items():
        total = power["corners"][f"{activity} {corner}"]["ma"]
        for rail in RAILS:
            path = folder / f"{activity}_{rail}.em.csv"
            newer(path, power_path, "the supply run's result")
            values = tap_currents(path, taps[rail])
            if abs(sum(values) - total) > 0.01 * total:
                raise Missing(f"the {rail} taps of {path} give {sum(values):.2f} mA, the power summary {total:.2f} mA")
            currents[(activity, corner, rail)] = values
    short_of = {corner: short for short, corner in CORNERS.items()}
    activity_name = {"workload": "workload", "mbist": "memory test"}

    out += [".. begin supply current", ""]
    rows = []
    for activity in ("workload", "mbist"):
        cells = []
        for corner in CORNERS.values():
            entry = power["corners"].get(f"{activity} {corner}")
            if not entry or entry["ma"] <= 0:
                raise Missing(f"{power_path} has no {activity} at {corner}")
            cells.append(f"{entry['mw']:.1f} mW, {entry['ma']:.1f} mA")
        rows.append([activity_name[activity]] + cells)
    out += table(["run", "slow", "typical", "fast"], rows, [22, 26, 26, 26])
    out += ["", ".. end supply current", ""]

    out += [".. begin tap current", ""]
    header = ["rail", "edge", "x (um)", "y (um)"] + [f"{activity_name[activity]}, {short_of[corner]} (mA)" for activity, corner in runs]
    rows = []
    for rail in RAILS:
        for index, box in enumerate(taps[rail]):
            side = "north" if box[1] > (die[1] + die[3]) / 2 else "south"
            rows.append([rail, side, f"{(box[0] + box[2]) / 2:,.2f}", f"{(box[1] + box[3]) / 2:,.2f}"]
                        + [f"{currents[(activity, corner, rail)][index]:.2f}" for activity, corner in runs])
    out += table(header, rows)
    out += ["", ".. end tap current", ""]

    # block TopMetal2 beside each edge, for the wide-line spacing
    clearance = {}
    for side in SIDES:
        near = []
        for net, layer, x1, y1, x2, y2 in layout["supply"]:
            if layer != SUPPLY_LAYER:
                continue
            along = (y2 - y1) if side in ("west", "east") else (x2 - x1)
            if along <= PARALLEL_RUN_UM:
                continue
            near.append({"west": x1 - die[0], "east": die[2] - x2, "south": y1 - die[1], "north": die[3] - y2}[side])
        clearance[side] = min(near) if near else None

    # The way from the edge to each tap: block shapes of the other rail on
    # the supply layer in front of the tap, and the widest bridge that the
    # layer below leaves within the tap's width, clear of other nets.
    spacing = float(layers[BRIDGE_LAYER]["SPACING"])
    landings = []
    for rail in RAILS:
        for box in taps[rail]:
            north = box[1] > (die[1] + die[3]) / 2
            lane = (box[0], box[3], box[2], die[3]) if north else (box[0], die[1], box[2], box[1])
            crossing = sorted({net for net, layer, *shape in layout["supply"] if layer == SUPPLY_LAYER and net != rail and overlaps(lane, shape)})
            reach = (box[0] - spacing, box[1], box[2] + spacing, die[3]) if north else (box[0] - spacing, die[1], box[2] + spacing, box[3])
            blocked = sorted((shape[0] - spacing, shape[2] + spacing) for net, layer, *shape in layout["supply"] + layout["bridge_signals"]
                             if layer == BRIDGE_LAYER and net != rail and overlaps(reach, shape))
            widest, start = 0.0, box[0]
            for low, high in blocked + [(box[2], box[2])]:
                widest = max(widest, min(low, box[2]) - start)
                start = max(start, high)
            landings.append((rail, crossing, max(widest, 0.0)))

    peak = max(max(values) for values in currents.values())
    peak_key = max(currents, key=lambda key: max(currents[key]))
    share = {layer: CURRENT_SHARE * layers[layer]["DC"] for layer in (SUPPLY_LAYER, BRIDGE_LAYER, "TopVia2") if layers.get(layer, {}).get("DC")}
    if len(share) != 3:
        raise Missing(f"{tech_lef} lacks a DC current limit of {SUPPLY_LAYER}, {BRIDGE_LAYER} or TopVia2")
    minimum_width = peak / share[SUPPLY_LAYER]
    bridge_width = peak / share[BRIDGE_LAYER]
    cuts = int(-(-peak // share["TopVia2"]))
    tap_width = min(box[2] - box[0] for rail in RAILS for box in taps[rail])

    out += [".. begin landing", ""]
    rows = []
    for rail in RAILS:
        direct = [entry for entry in landings if entry[0] == rail and not entry[1]]
        behind = [entry for entry in landings if entry[0] == rail and entry[1]]
        if direct and not behind:
            way = f"A strap reaches each tap straight from the edge on {SUPPLY_LAYER}."
        elif behind and not direct:
            crossed = " and ".join(sorted({net for entry in behind for net in entry[1]}))
            narrowest = min(entry[2] for entry in behind)
            way = (f"{crossed} lies between each tap and the edge on {SUPPLY_LAYER}. Below it, {BRIDGE_LAYER} "
                   f"leaves a way at least {narrowest:.2f} um wide from the edge to each tap, clear of other nets.")
        else:
            way = f"{len(direct)} taps can be reached straight from the edge on {SUPPLY_LAYER}, and {len(behind)} lie behind another rail."
        rows.append([rail, way])
    out += table(["rail", "way in to the taps"], rows, [10, 90])
    out.append("")
    rows = [["largest tap current", f"{peak:.2f} mA ({activity_name[peak_key[0]]}, {short_of[peak_key[1]]} corner)"],
            [f"least {SUPPLY_LAYER} strap width at the landing", f"{minimum_width:.2f} um"]]
    if any(entry[1] for entry in landings):
        rows += [[f"least {BRIDGE_LAYER} width of a way under another rail", f"{bridge_width:.2f} um"],
                 ["least TopVia2 cuts at each end of such a way", f"{cuts}"]]
    edge_taps = sum(tap_reaches_edge(layout["supply"], die, rail, box) for rail in RAILS for box in taps[rail])
    total_taps = sum(len(taps[rail]) for rail in RAILS)
    contact = ", each reaching the die edge" if edge_taps == total_taps else f", {edge_taps} of {total_taps} reaching the die edge"
    rows.append(["tap width", f"{tap_width:.2f} um{contact}"])
    for side in SIDES:
        rows.append([f"block {SUPPLY_LAYER} longer than {PARALLEL_RUN_UM:g} um beside the {side} edge",
                     f"{clearance[side]:.2f} um inside the edge" if clearance[side] is not None else "none"])
    out += table(["item", "value"], rows, [60, 40])
    out += ["", ".. end landing", ""]

    # drop shared between the levels
    limits = [tomllib.loads(Path(path).read_text()).get("limits", {}).get("ir_drop_pct") for path in args.limits]
    if None in limits:
        raise Missing(f"a limits file of {args.limits} gives no ir_drop_pct")
    volts = power["volts"][drop_corner]
    at_workload = DROP_TARGET_PCT / LOAD_SCALE
    out += [".. begin drop", ""]
    rows = []
    for rail in RAILS:
        path = supply / f"flat/drop/workload_{rail}.voltage.csv"
        newer(path, power_path, "the supply run's result")
        measured = 100 * worst_drop(path, volts, rail) / volts
        rows.append([rail, f"{sum(limits):.2f}%", f"{measured:.3f}% ({10 * measured * volts:.2f} mV)",
                     f"{at_workload - sum(limits):.2f}%", f"{at_workload - measured:.3f}% ({10 * (at_workload - measured) * volts:.2f} mV)"])
    out += table(["rail", "block's limits", "flat run", "left by the limits", "left by the flat run"], rows, [10, 18, 24, 18, 30])
    out += ["", ".. end drop", ""]

    # test figures, with the scan clock of the capture constraints
    periods = re.findall(r"^create_clock -name clk -period (\S+) ", (work / CORNERS["slow"] / "constraints_capture.sdc").read_text(), re.M)
    if len(periods) != 1:
        raise Missing("the capture constraints give no single period of clk")
    capture_period = float(periods[0])
    out += [".. begin test", ""]
    rows = [["scan chains", f"{len(chains)}, of {min(chains):,} to {max(chains):,} flops"],
            ["shift cycles to load or unload every chain", f"{max(chains):,}"],
            ["``clk`` pulses per stuck-at pattern: the shift, which unloads the last pattern while it loads this one, and one "
             "capture pulse", f"{max(chains) + 1:,}"],
            [f"time per pattern at the scan clock of {capture_period:g} ns", f"{(max(chains) + 1) * capture_period / 1e3:,.1f} us"],
            ["memory test, cycles from the release of ``rst_n`` to ``mbist_done``", f"{mbist_cycles:,}"]]
    out += table(["item", "value"], rows, [70, 30])
    out += ["", ".. end test", ""]

    target = Path(args.out)
    temporary = target.with_suffix(".tmp")
    temporary.write_text("\n".join(out) + "\n")
    temporary.replace(target)
    print(f"wrote {target}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Missing, OSError, KeyError, ValueError) as error:
        print(f"integration figures: {error}", file=sys.stderr)
        sys.exit(1)
