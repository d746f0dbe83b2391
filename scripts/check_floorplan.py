#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import subprocess
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "signoff_extra"))
from scan_chains import kept_off_reason  # noqa: E402

ORIENTATIONS = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E"}
SETTINGS = [
    "cell_lef", "macro_lefs", "scan_twin", "macro_halo", "macro_plan", "pin_sides",
    "signal_layers", "grid_layers", "scan_enable", "scan_chains", "spare_reach", "spare_island",
]
OPTIONAL = [
    "utilization", "utilization_tolerance", "aspect", "taps_per_rail", "macro_edge",
    "channel_max", "middle_pin", "scan_partitions", "part_lef", "die_margin", "fill_cells",
    "spare_pin_depth",
]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
DECAP = "sg13g2_decap_*"
BUFFERS = ("sg13g2_buf_*", "sg13g2_dlygate*", "sg13g2_dlyb*")
INVERTERS = ("sg13g2_inv_*",)
LOCKUPS = ("sg13g2_dll*",)
SPARE_NAME = re.compile(r"spare_i(\d+)_(\w+)")


class Unreadable(Exception):
    pass


def read_settings(kit, settings):
    script = f"source {kit}\nsource {settings}\n"
    for name in SETTINGS + OPTIONAL:
        # rows of cells flattened to words, since a row may span lines
        value = f"[join [concat {{*}}[set {name}]]]" if name == "spare_island" else f"[join [set {name}]]"
        script += f'if {{[info exists {name}]}} {{ puts "{name}\\t{value}" }}\n'
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise Unreadable(f"settings: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise Unreadable(f"settings lack {', '.join(missing)}")
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section, required=True):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        if required:
            raise Unreadable(f"the layout has no {section} section")
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Unreadable(f"{path} has no units or die area")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())

    design["rows"] = []
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, orientation, count_x, count_y, step_x, _ = row.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale,
                               orientation, int(step_x) / scale))

    design["components"] = []
    placed = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        where = placed.search(statement)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", statement)
        design["components"].append({
            "name": words[1],
            "master": words[2],
            "inserted": "+ SOURCE TIMING" in statement,
            "status": where.group(1) if where else None,
            "location": (int(where.group(2)) / scale, int(where.group(3)) / scale) if where else None,
            "orientation": where.group(4) if where else None,
            "halo": tuple(int(value) / scale for value in halo.groups()) if halo else None,
        })

    design["blockages"] = []
    for statement in statements(text, "BLOCKAGES", required=False):
        if statement.split()[1] == "PLACEMENT":
            for corners in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                design["blockages"].append(tuple(int(value) / scale for value in corners))

    design["pins"] = []
    design["supply_pins"] = []
    for statement in statements(text, "PINS"):
        net = re.search(r"\+ NET (\S+)", statement)
        supply = re.search(r"\+ USE (POWER|GROUND)", statement)
        # a pin may have several ports, each a shape and a place
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        boxes = []
        for layer, left, bottom, right, top, x, y, _ in shapes:
            left, bottom, right, top, x, y = (int(value) for value in (left, bottom, right, top, x, y))
            boxes.append((layer, ((x + left) / scale, (y + bottom) / scale, (x + right) / scale, (y + top) / scale)))
        if supply:
            design["supply_pins"].extend((net.group(1) if net else statement.split()[1], *box) for box in boxes)
            continue
        pin = {"name": statement.split()[1], "layer": None, "box": None}
        if boxes:
            pin["layer"], pin["box"] = boxes[0]
        design["pins"].append(pin)

    design["supply_layers"] = set()
    design["supply_wires"] = []
    design["supply_wire_nets"] = []
    wire = re.compile(r"(?:ROUTED|FIXED|NEW|COVER) (\S+) (\d+)(?: \+ \S+ \S+)* \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
    for statement in statements(text, "SPECIALNETS"):
        net = statement.split()[1]
        # a segment of width 0 is a via
        for layer, width, x1, y1, x2, y2 in wire.findall(statement):
            if int(width) == 0:
                continue
            design["supply_layers"].add(layer)
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            half = int(width) / 2
            if y1 == y2:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            design["supply_wires"].append((layer, tuple(value / scale for value in box)))
            design["supply_wire_nets"].append((net, layer, tuple(value / scale for value in box)))

    design["nets"] = {}
    design["net_layers"] = set()
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        connections, _, options = statement[statement.index(name) + len(name):].partition("+")
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", connections)
        design["net_layers"].update(re.findall(r"(?:ROUTED|FIXED|NEW|COVER) (\S+) ", options))
    return design


def overlaps(first, second, margin=0.0):
    return (first[0] < second[2] - margin and second[0] < first[2] - margin
            and first[1] < second[3] - margin and second[1] < first[3] - margin)


def component_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def layer_index(name, order):
    return order.index(name) if name in order else len(order)


def unescaped(name):
    return name.replace("\\", "")


def matches(master, patterns):
    return any(fnmatch.fnmatch(master, pattern) for pattern in patterns)


def trace_chains(design, scanned, masters, chain_count, partitions):
    """Chains from scan_in[k] to scan_out[k], through buffers, inverters, lockups and the partitions."""
    pin_net = {}
    loads = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
            loads.setdefault(net, []).append((instance, pin))

    def next_stages(net):
        found = []
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                master = masters.get(instance, "")
                if instance == "PIN" and re.fullmatch(r"scan_out\[\d+\]", pin):
                    found.append(("end", pin, None))
                elif pin == "SCD" and instance in scanned:
                    found.append(("flop", instance, pin_net.get((instance, "Q"))))
                elif instance in partitions and re.fullmatch(r"scan_in\[\d+\]", pin):
                    found.append(("partition", instance, pin_net.get((instance, pin.replace("scan_in", "scan_out")))))
                elif pin == "A" and matches(master, BUFFERS):
                    frontier.append(pin_net.get((instance, "X")))
                elif pin == "A" and matches(master, INVERTERS):
                    frontier.append(pin_net.get((instance, "Y")))
                elif pin == "D" and matches(master, LOCKUPS):
                    frontier.append(pin_net.get((instance, "Q")))
        return found

    chains = []
    for chain in range(chain_count):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        flops, order, end, problem = [], [], None, None
        seen = set()
        while end is None and problem is None:
            found = next_stages(net)
            if len(found) != 1:
                problem = f"it reaches {len(found)} next stages"
                break
            kind, name, net = found[0]
            if kind == "end":
                end = name
            elif kind == "partition":
                if name in order:
                    problem = f"it enters {name} twice"
                order.append(name)
            elif name in seen:
                problem = f"it loops at {name}"
            else:
                flops.append(name)
                seen.add(name)
        if end is not None and end != f"scan_out[{chain}]":
            problem = f"it ends at {end}"
        chains.append({"flops": flops, "partitions": order, "problem": problem})
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--limits", help="default: signoff/LEVEL.limits.toml")
    parser.add_argument("--part-def", help="the partition's layout, whose die gives its outline")
    parser.add_argument("--listed-utilization", type=float,
                        help="a utilization miss up to this value is listed: reported OPEN, not failed")
    args = parser.parse_args()

    misses = []
    opens = []

    def judge(name, passed, detail):
        print(f"{'PASS' if passed else 'MISS'} {name}: {detail}")
        if not passed:
            misses.append(name)

    settings = read_settings(args.kit, args.settings)
    limits = tomllib.loads(Path(args.limits or f"signoff/{args.level}.limits.toml").read_text())
    lefs = [settings["cell_lef"], *settings["macro_lefs"].split()]
    part_lef = settings.get("part_lef")
    if args.part_def and part_lef:
        lefs.remove(part_lef)
    sizes = read_lef_sizes(lefs)
    if args.part_def:
        die = read_def(args.part_def)["die"]
        outline = (die[2] - die[0], die[3] - die[1])
        if part_lef and Path(part_lef).is_file():
            abstract = read_lef_sizes([part_lef]).get("xcorr_part")
            judge("partition outline", abstract == outline,
                  f"{outline[0]:.2f} x {outline[1]:.2f} um in {args.part_def}, {part_lef} gives {abstract}")
        else:
            print(f"partition outline: {outline[0]:.2f} x {outline[1]:.2f} um from {args.part_def}")
        sizes["xcorr_part"] = outline
    design = read_def(args.def_file)
    twins = settings["scan_twin"].split()
    plain_flops = set(twins[0::2])
    scan_flops = set(twins[1::2])
    fill = settings.get("fill_cells", "sg13g2_fill_*").split() + [DECAP]

    components = [component for component in design["components"] if component["location"]]
    unplaced = len(design["components"]) - len(components)
    unknown = sorted({component["master"] for component in components} - set(sizes))
    if unknown:
        raise Unreadable(f"no LEF size for {', '.join(unknown[:5])}")
    macros = [component for component in components if sizes[component["master"]][1] > 20.0]
    cells = [component for component in components if component not in macros]
    logic = [cell for cell in cells if not matches(cell["master"], fill)]

    # core from the rows and macros
    boxes = [(x, y, x + width, y + 3.78) for _, x, y, width, *_ in design["rows"]]
    boxes += [component_box(macro, sizes) for macro in macros]
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    die = design["die"]
    print(f"die_um {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f}")
    print(f"core_um {core_width:.2f} x {core_height:.2f}")
    judge("placed", unplaced == 0, f"{unplaced} components without a place")

    # Utilization counts standard cells without fill and decap, and macros.
    # The target holds for the netlist as synthesized, so the cells that
    # placement, the clock tree and repair add are reported apart.
    def area(group):
        return sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in group)

    core_area = core_width * core_height
    added = [cell for cell in logic if cell["inserted"]]
    netlist_share = (area(logic) - area(added) + area(macros)) / core_area
    layout_share = (area(logic) + area(macros)) / core_area
    print(f"fill_and_decap_um2 {area(cells) - area(logic):.0f}")
    print(f"added_cells {len(added)} added_cell_um2 {area(added):.0f}")
    print(f"utilization_synthesized {netlist_share:.4f}")
    print(f"utilization_layout {layout_share:.4f}")
    if "utilization" in settings:
        target = float(settings["utilization"])
        tolerance = float(settings["utilization_tolerance"])
        detail = f"{netlist_share:.4f} of synthesized cells and macros, target {target} within {tolerance}"
        if (abs(netlist_share - target) > tolerance and args.listed_utilization is not None
                and target < netlist_share <= args.listed_utilization):
            print(f"OPEN utilization: {detail}, a listed miss up to {args.listed_utilization}")
            opens.append("utilization")
        else:
            judge("utilization", abs(netlist_share - target) <= tolerance, detail)
    if "aspect" in settings:
        aspect = float(settings["aspect"])
        judge("aspect", abs(core_height / core_width - aspect) <= 0.01 * aspect,
              f"{core_height / core_width:.3f}, target {aspect}")

    # macros against the plan, in order from the south and the west
    plan = settings["macro_plan"].split()
    plan = list(zip(plan[0::2], plan[1::2]))
    ordered = sorted(macros, key=lambda macro: (round(macro["location"][1]), macro["location"][0]))
    judge("macro count", len(ordered) == len(plan), f"{len(ordered)} placed, {len(plan)} planned")
    for macro, (pattern, orientation) in zip(ordered, plan):
        expected = ORIENTATIONS[orientation]
        name = f"{macro['name']} ({macro['master']})"
        if not fnmatch.fnmatch(macro["master"], pattern):
            judge("macro order", False, f"{name} stands where {pattern} was planned")
        elif macro["orientation"] != expected:
            judge("orientation", False, f"{name} is {macro['orientation']}, planned {expected}")
        else:
            judge("orientation", True, f"{name} is {expected}")

    if settings.get("macro_edge") == "west":
        rows = {}
        for macro in macros:
            row = round(macro["location"][1])
            rows[row] = min(rows.get(row, macro["location"][0]), macro["location"][0])
        loose = [row for row, x in rows.items() if abs(x - core[0]) > 0.01]
        judge("macros flush west", not loose, f"{len(rows) - len(loose)} of {len(rows)} macro rows start at the core's west edge")

    # channels between the partitions' outlines; the halos narrow the room
    # left for top cells, not the channel
    if "channel_max" in settings:
        limit = float(settings["channel_max"])
        blocks = sorted((macro for macro in macros if macro["master"] == "xcorr_part"), key=lambda block: block["location"][0])
        gaps, free = [], []
        for first, second in zip(blocks, blocks[1:]):
            gap = component_box(second, sizes)[0] - component_box(first, sizes)[2]
            gaps.append(gap)
            free.append(gap - (first["halo"] or (0, 0, 0, 0))[2] - (second["halo"] or (0, 0, 0, 0))[0])
        judge("channels", bool(gaps) and all(0 < gap <= limit for gap in gaps),
              f"{' '.join(f'{gap:.2f}' for gap in gaps)} um between partitions, at most {limit}, "
              f"{' '.join(f'{width:.2f}' for width in free)} um between their halos")

    # keep-outs
    halo = float(settings["macro_halo"])
    keepouts = []
    for macro in macros:
        margins = macro["halo"] or (0.0, 0.0, 0.0, 0.0)
        judge("halo", min(margins) >= halo - 1e-6, f"{macro['name']} has {margins}, planned {halo}")
        box = component_box(macro, sizes)
        keepouts.append((box[0] - margins[0], box[1] - margins[1], box[2] + margins[2], box[3] + margins[3]))
    intruders = [cell["name"] for cell in cells if any(overlaps(component_box(cell, sizes), keepout) for keepout in keepouts)]
    judge("keep-out cells", not intruders, f"{len(intruders)} cells in a keep-out {intruders[:3]}")
    rows_inside = [row for row in design["rows"] if any(overlaps((row[1], row[2], row[1] + row[3], row[2] + 3.78), keepout) for keepout in keepouts)]
    judge("keep-out rows", not rows_inside, f"{len(rows_inside)} rows in a keep-out")

    # pins on their sides
    sides = settings["pin_sides"].split()
    sides = list(zip(sides[0::2], sides[1::2]))
    wrong = []
    for pin in design["pins"]:
        side = next((side for pattern, side in sides if fnmatch.fnmatch(pin["name"], pattern)), None)
        if pin["box"] is None or side is None:
            wrong.append(f"{pin['name']} unplaced or in no side")
            continue
        left, bottom, right, top = pin["box"]
        touches = {"south": bottom <= die[1], "north": top >= die[3], "west": left <= die[0], "east": right >= die[2]}
        if not touches[side]:
            wrong.append(f"{pin['name']} not on the {side} edge")
    if "middle_pin" in settings:
        middle = next((pin for pin in design["pins"] if pin["name"] == settings["middle_pin"]), None)
        offset = abs((middle["box"][0] + middle["box"][2]) / 2 - (die[0] + die[2]) / 2) if middle and middle["box"] else None
        judge("middle pin", offset is not None and offset <= 1.0,
              f"{settings['middle_pin']} {'absent' if offset is None else f'{offset:.2f} um'} from the middle of the south edge")
    judge("pin sides", not wrong, f"{len(design['pins']) - len(wrong)} of {len(design['pins'])} on their sides {wrong[:3]}")

    # Signal layers: the requirement allows Metal1 up to the limit's top
    # layer, and the router's own range may start higher.
    low, high = settings["signal_layers"].split("-")
    routing = limits.get("routing", {})
    top_layer = routing.get("top_layer", "")
    judge("signal layer setting", layer_index(high, LAYERS) <= layer_index(top_layer, LAYERS),
          f"{low} to {high}, limit {top_layer}")
    grid_layers = settings["grid_layers"].split()
    judge("grid layer setting", all(layer_index(layer, LAYERS) <= layer_index(routing.get("top_supply_layer", ""), LAYERS) for layer in grid_layers),
          f"{' '.join(grid_layers)}, limit {routing.get('top_supply_layer')}")
    allowed = set(LAYERS[:layer_index(top_layer, LAYERS) + 1])
    pin_layers = {pin["layer"] for pin in design["pins"] if pin["layer"]}
    judge("pin layers", bool(pin_layers) and pin_layers <= allowed, f"{' '.join(sorted(pin_layers))}, Metal1 to {top_layer} allowed")
    net_layers = design["net_layers"]
    judge("signal wire layers", net_layers <= allowed,
          f"{' '.join(sorted(net_layers)) or 'none routed'}, Metal1 to {top_layer} allowed")
    supply_wires = {layer for layer in design["supply_layers"] if layer in LAYERS}
    judge("grid wire layers", supply_wires <= set(grid_layers), f"{' '.join(sorted(supply_wires))}, planned {' '.join(grid_layers)}")

    # supply taps, half in the margin of the north edge and half in that of
    # the south, each on a TopMetal2 wire of its own net
    if "taps_per_rail" in settings:
        wanted = int(settings["taps_per_rail"])
        margin = float(settings.get("die_margin", 0.0))
        for net in sorted({pin[0] for pin in design["supply_pins"]} | {"VDD", "VSS"}):
            taps = [box for name, layer, box in design["supply_pins"] if name == net and layer == "TopMetal2"]
            others = [box for name, layer, box in design["supply_pins"] if name == net and layer != "TopMetal2"]
            north = [box for box in taps if box[1] >= die[3] - margin]
            south = [box for box in taps if box[3] <= die[1] + margin]
            wires = [box for name, layer, box in design["supply_wire_nets"] if name == net and layer == "TopMetal2"]
            loose = [box for box in taps if not any(overlaps(box, wire) for wire in wires)]
            judge("supply taps", len(taps) == wanted and len(north) == wanted // 2 and len(south) == wanted // 2
                  and not loose and not others,
                  f"{net} has {len(north)} north and {len(south)} south within {margin} um of the edge, "
                  f"{len(taps) - len(north) - len(south)} elsewhere, {len(loose)} on no TopMetal2 wire of {net}, "
                  f"{len(others)} on other layers; planned {wanted // 2} each")

    # TopMetal2 over 5 um wide keeps 5 um to a neighbour that runs beside it for over 50 um
    wide = [box for layer, box in design["supply_wires"] if layer == "TopMetal2"]
    close = []
    for index, first in enumerate(wide):
        for second in wide[index + 1:]:
            if max(first[2] - first[0], first[3] - first[1]) == 0:
                continue
            first_width = min(first[2] - first[0], first[3] - first[1])
            second_width = min(second[2] - second[0], second[3] - second[1])
            if max(first_width, second_width) <= 5.0:
                continue
            gap_x = max(second[0] - first[2], first[0] - second[2])
            gap_y = max(second[1] - first[3], first[1] - second[3])
            run_x = min(first[2], second[2]) - max(first[0], second[0])
            run_y = min(first[3], second[3]) - max(first[1], second[1])
            if (0 < gap_y < 5.0 and run_x > 50.0) or (0 < gap_x < 5.0 and run_y > 50.0):
                close.append((first, second))
    judge("TopMetal2 spacing", not close, f"{len(close)} pairs of {len(wide)} wires closer than 5 um {close[:2]}")

    # scan flops and their enables
    plain = [cell["name"] for cell in cells if cell["master"] in plain_flops]
    scanned = {cell["name"] for cell in cells if cell["master"] in scan_flops}
    print(f"scan_flops {len(scanned)}")
    judge("scan flops", not plain and scanned, f"{len(plain)} flops without scan {plain[:3]}")
    masters = {cell["name"]: cell["master"] for cell in cells}
    for macro in macros:
        masters[macro["name"]] = macro["master"]
    outputs = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            master = masters.get(instance, "")
            if pin == "X" and fnmatch.fnmatch(master, "sg13g2_buf_*"):
                outputs[instance] = (net, 0)
            elif pin == "Y" and fnmatch.fnmatch(master, "sg13g2_inv_*"):
                outputs[instance] = (net, 1)

    # follow buffers and inverters from the port, keeping the polarity
    tree = {(settings["scan_enable"], 0)}
    frontier = list(tree)
    while frontier:
        net, parity = frontier.pop()
        for instance, pin in design["nets"].get(net, []):
            if pin == "A" and instance in outputs:
                output, inverts = outputs[instance]
                if (output, parity ^ inverts) not in tree:
                    tree.add((output, parity ^ inverts))
                    frontier.append((output, parity ^ inverts))
    enabled = {instance for net, parity in tree if parity == 0
               for instance, pin in design["nets"].get(net, []) if pin == "SCE"}
    loose = sorted(scanned - enabled)
    judge("scan enables", not loose, f"{len(scanned) - len(loose)} of {len(scanned)} on {settings['scan_enable']} {loose[:3]}")

    # chains, each through the partitions in their planned order
    chain_count = int(settings["scan_chains"])
    partitions = settings.get("scan_partitions", "").split()
    chains = trace_chains(design, scanned, masters, chain_count, partitions)
    broken = [index for index, chain in enumerate(chains) if chain["problem"]]
    for index in broken:
        print(f"chain {index}: {len(chains[index]['flops'])} flops, then {chains[index]['problem']}")
    judge("chains", not broken, f"{chain_count - len(broken)} of {chain_count} run from scan_in to scan_out {broken}")
    lengths = [len(chain["flops"]) for chain in chains]
    judge("chain balance", max(lengths) - min(lengths) <= 1, f"{min(lengths)} to {max(lengths)} flops a chain at this level")
    detours = [index for index, chain in enumerate(chains) if chain["partitions"] != partitions]
    judge("chain order", not detours, f"{chain_count - len(detours)} of {chain_count} through {' '.join(partitions) or 'no partition'} in order")

    # every scan flop on one chain, but those kept off by name
    seen = [flop for chain in chains for flop in chain["flops"]]
    twice = len(seen) - len(set(seen))
    off = sorted(scanned - set(seen))
    kept = [flop for flop in off if kept_off_reason(unescaped(flop))[0]]
    for flop in kept:
        print(f"kept off the chains: {unescaped(flop)} ({kept_off_reason(unescaped(flop))[1]})")
    unchained = [unescaped(flop) for flop in off if flop not in kept]
    chained = [flop for flop in set(seen) if kept_off_reason(unescaped(flop))[0]]
    judge("chained flops", not unchained and not twice and not chained,
          f"{len(set(seen))} on the chains, {len(kept)} kept off by name, {len(unchained)} left off without a reason "
          f"{unchained[:5]}, {twice} on two chains, {len(chained)} of the named ones on a chain")

    # spare islands, each complete, fixed and legal, clear of the keep-outs
    # and of each other, and within reach of every register
    words = settings["spare_island"].split()
    roles = dict(zip(words[0::2], words[1::2]))
    islands = {}
    strays = []
    for component in design["components"]:
        if not component["name"].startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(component["name"])
        if match and match.group(2) in roles:
            islands.setdefault(match.group(1), {})[match.group(2)] = component
        else:
            strays.append(component["name"])
    spares = [cell for island in islands.values() for cell in island.values()]
    incomplete = []
    for number, island in sorted(islands.items()):
        absent = sorted(set(roles) - set(island))
        wrong = sorted(role for role, cell in island.items() if cell["master"] != roles[role])
        if absent or wrong:
            incomplete.append(f"i{number} lacks {' '.join(absent) or 'none'}, wrong master {' '.join(wrong) or 'none'}")
    print(f"spare_islands {len(islands)}")
    judge("spare islands", bool(islands) and not incomplete and not strays,
          f"{len(islands) - len(incomplete)} of {len(islands)} islands hold their {len(roles)} cells "
          f"{incomplete[:3]}, {len(strays)} spare cells in no island {strays[:3]}")

    loose = [cell["name"] for cell in spares if cell["status"] != "FIXED"]
    judge("spare fixed", not loose, f"{len(spares) - len(loose)} of {len(spares)} spare cells FIXED {loose[:3]}")

    # A cell flipped about its vertical axis keeps its rails, so FN stands
    # in an N row and S in an FS row.
    mirrors = {"N": {"N", "FN"}, "FS": {"FS", "S"}}
    rows_at = {}
    for row in design["rows"]:
        rows_at.setdefault(round(row[2], 3), []).append(row)
    illegal = []
    for cell in spares:
        if cell["location"] is None:
            illegal.append(f"{cell['name']} unplaced")
            continue
        x, y = cell["location"]
        width = sizes[cell["master"]][0]
        fits = False
        for _, row_x, _, row_width, orientation, step in rows_at.get(round(y, 3), []):
            sites = (x - row_x) / step
            if (row_x - 1e-6 <= x and x + width <= row_x + row_width + 1e-6 and abs(sites - round(sites)) < 1e-6
                    and cell["orientation"] in mirrors.get(orientation, {orientation})):
                fits = True
        if not fits:
            illegal.append(f"{cell['name']} at {x:.2f} {y:.2f} {cell['orientation']}")
    judge("spare legality", not illegal,
          f"{len(spares) - len(illegal)} of {len(spares)} spare cells on a row, its site grid and its orientation {illegal[:3]}")

    placed_islands = {}
    for number, island in islands.items():
        boxes = [component_box(cell, sizes) for cell in island.values() if cell["location"]]
        if boxes:
            placed_islands[number] = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                                      max(box[2] for box in boxes), max(box[3] for box in boxes))
    banned = keepouts + design["blockages"]
    pin_depth = float(settings.get("spare_pin_depth", 0.0))
    if pin_depth > 0:
        banned.append((core[0], core[1], core[2], core[1] + pin_depth))
    blocked = [f"i{number}" for number, box in sorted(placed_islands.items()) if any(overlaps(box, keepout, 1e-6) for keepout in banned)]
    judge("spare keep-outs", not blocked,
          f"{len(placed_islands) - len(blocked)} of {len(placed_islands)} islands clear of {len(keepouts)} halos, "
          f"{len(design['blockages'])} placement blockages and a pin row of {pin_depth} um {blocked[:3]}")

    ordered_islands = sorted(placed_islands.items())
    crossed = [f"i{first} i{second}" for index, (first, first_box) in enumerate(ordered_islands)
               for second, second_box in ordered_islands[index + 1:] if overlaps(first_box, second_box, 1e-6)]
    by_row = {}
    for cell in spares:
        if cell["location"]:
            by_row.setdefault(round(cell["location"][1], 3), []).append((component_box(cell, sizes), cell["name"]))
    stacked = []
    for row in by_row.values():
        row.sort()
        stacked += [f"{first} {second}" for (first_box, first), (second_box, second) in zip(row, row[1:])
                    if overlaps(first_box, second_box, 1e-6)]
    judge("spare overlap", not crossed and not stacked,
          f"{len(crossed)} pairs of islands overlap {crossed[:3]}, {len(stacked)} pairs of spare cells {stacked[:3]}")

    # Reach is the straight line from each register's centre to the centre
    # of the nearest island. On a square grid the Manhattan distance to the
    # farthest point stays at one pitch when an inner island is missing, so
    # it is printed but not judged.
    reach = float(settings["spare_reach"])
    centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in placed_islands.values()]
    registers = [cell for cell in cells if cell["master"] in scan_flops and not cell["name"].startswith("spare_")]
    farthest, distance = None, 0.0
    farthest_manhattan, manhattan = None, 0.0
    for cell in registers if centres else []:
        box = component_box(cell, sizes)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        nearest = min(math.hypot(x - centre_x, y - centre_y) for centre_x, centre_y in centres)
        if farthest is None or nearest > distance:
            farthest, distance = unescaped(cell["name"]), nearest
        nearest = min(abs(x - centre_x) + abs(y - centre_y) for centre_x, centre_y in centres)
        if farthest_manhattan is None or nearest > manhattan:
            farthest_manhattan, manhattan = unescaped(cell["name"]), nearest
    if farthest:
        print(f"spare_reach_um {distance:.2f} {farthest}")
        print(f"spare_reach_manhattan_um {manhattan:.2f} {farthest_manhattan}")
        judge("spare reach", distance <= reach,
              f"{distance:.2f} um from {farthest} to the nearest island's centre, at most {reach}, over {len(registers)} registers")
    else:
        judge("spare reach", False, f"{len(centres)} islands and {len(registers)} registers to measure")

    print(f"{len(misses)} misses, {len(opens)} listed")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"check_floorplan: cannot judge: {error}", file=sys.stderr)
        sys.exit(2)
