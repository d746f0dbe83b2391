#!/usr/bin/env python3
import argparse
import functools
import hashlib
import json
import re
import statistics
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

# units by instance or net name, first match wins
UNITS = {
    "xcorr_part": (
        (r"u_correlator\.u_lanes\.", "lanes"),
        (r"u_correlator\.u_mixer\.", "mixer"),
        (r"u_correlator\.u_nco\.", "NCO"),
        (r"u_correlator\.u_cic\.", "CIC"),
        (r"u_correlator\.u_queue\.", "descriptor queue"),
        (r"(u_correlator|u_ring|u_template)\.", "correlator"),
        (r"u_rotate\.(g_entry\[|u_dump_out_gate\.|u_stash_gate\.|stash\[|dmp_|write_pointer|read_pointer|fill\[|reserved\[)",
         "dump"),
        (r"(u_rotate\.|g_acc\[)", "rotate and accumulate"),
        (r"(u_bist\.|bist_)", "memory test"),
        (r"(u_cfg\.|u_request_gate\.|cfg_)", "configuration"),
        (r"(smp_|restart_q|realign_q|sts_|dop_|u_sample_gate\.|u_descriptor_gate\.)", "port registers"),
        (r"(scan_lockup_|scan_in\[|scan_out\[)", "scan"),
    ),
    "xcorr_top": (
        (r"u_ingress\.", "ingress"),
        (r"u_time_base\.", "time base"),
        (r"u_doppler\.", "Doppler"),
        (r"u_relay\.", "relay"),
        (r"g_port\[", "partition ports"),
        (r"g_magnitude\[", "magnitude"),
        (r"u_mag_store\.(g_sram\[\d+\]\.u_check\.|test_|check_)", "memory test"),
        (r"u_mag_store\.", "magnitude store"),
        (r"u_peak_search\.", "peak search"),
        (r"u_report\.", "report"),
        (r"u_control\.u_mbist\.", "memory test"),
        (r"u_control\.(u_regs|u_axi_slave|u_bridge)\.", "AXI and registers"),
        (r"(u_control\.|axi_clk_out)", "clocks and resets"),
        (r"(scan_lockup_|scan_in\[|scan_out\[)", "scan"),
        (r"u_part\d+$", "partitions"),
    ),
}

SHARED_TREE = "clock tree, shared"
UNATTRIBUTED = "unattributed"

KINDS = ("logic", "flops", "clock gates", "clock buffers", "repair buffers", "hold cells", "tie and antenna", "macros")
CATEGORIES = ("clock", "registers", "logic", "SRAMs")

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SCAN_PINS = {"SCD", "SCE"}
CLOCK_PINS = ("CLK", "GATE_N", "GATE")

TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.001


class SurveyError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise SurveyError(f"cannot read {path}: {error.strerror}")


def winner(votes):
    return min(votes.items(), key=lambda item: (-item[1], item[0]))[0]


def unit_of(name, rules):
    for pattern, unit in rules:
        if pattern.match(name):
            return unit
    return None


def kind_of(name, master):
    if re.match(r"sg13g2_(fill|decap)", master):
        return "fill"
    if not master.startswith("sg13g2_"):
        return "macros"
    if re.match(r"sg13g2_(antenna|tie)", master):
        return "tie and antenna"
    if re.match(r"sg13g2_s?lgcp", master):
        return "clock gates"
    if re.match(r"sg13g2_(s?df|dl[lh])", master):
        return "flops"
    if re.match(r"clkbuf_", name) or name.endswith("_clock_buffer"):
        return "clock buffers"
    if re.fullmatch(r"hold\d+", name):
        return "hold cells"
    if re.fullmatch(r"(rebuffer|split|fanout|load_slew|max_cap|max_length|wire|input|output)\d+", name):
        return "repair buffers"
    if re.fullmatch(r"\w+_buffer", name):
        return "repair buffers"
    return "logic"


def is_output(master, pin):
    if master.startswith("sg13g2_"):
        return pin in OUTPUT_PINS
    if master.startswith("RM_"):
        return pin.startswith("A_DOUT")
    return None


class Netlist:
    def __init__(self, design):
        self.design = design
        self.masters = {}
        self.outputs = defaultdict(set)
        self.inputs = defaultdict(list)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)

    def connect(self, instance, pin, net):
        direction = is_output(self.masters[instance], pin)
        if direction is None or net is None:
            return
        if direction:
            self.outputs[instance].add(net)
            self.drivers[net].append(instance)
        else:
            self.inputs[instance].append((pin, net))
            self.loads[net].append((instance, pin))


# verilog netlist
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.#=])")


def tokens(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    position = 0
    found = []
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise SurveyError(f"{path}:{line}: cannot parse {text[position:position + 40].strip()!r}")
        found.append((match.group(1), position))
        position = match.end()
    return found, text


def read_verilog(path):
    items, text = tokens(path)
    index = 0

    def fail(message):
        line = text.count("\n", 0, items[min(index, len(items) - 1)][1]) + 1
        raise SurveyError(f"{path}:{line}: {message}")

    def peek():
        return items[index][0] if index < len(items) else None

    def take(expected=None):
        nonlocal index
        if index >= len(items):
            fail("unexpected end of file")
        value = items[index][0]
        if expected is not None and value != expected:
            fail(f"expected {expected!r}, found {value!r}")
        index += 1
        return value

    def name(value):
        return value[1:] if value.startswith("\\") else value

    ranges = {}

    def bits(identifier, first, last):
        step = -1 if first > last else 1
        return [f"{identifier}[{bit}]" for bit in range(first, last + step, step)]

    def expression():
        value = peek()
        if value == "{":
            take("{")
            nets = expression()
            while peek() == ",":
                take(",")
                nets += expression()
            take("}")
            return nets
        if value is None or value in ")},":
            return []
        take()
        if re.match(r"[\d']", value):
            return [None]
        identifier = name(value)
        if peek() == "[":
            take("[")
            first = int(take())
            if peek() == ":":
                take(":")
                last = int(take())
                take("]")
                return bits(identifier, first, last)
            take("]")
            return [f"{identifier}[{first}]"]
        if identifier in ranges:
            return bits(identifier, *ranges[identifier])
        return [identifier]

    take("module")
    netlist = Netlist(name(take()))
    while take() != ";":
        pass
    aliases = []
    while peek() != "endmodule":
        keyword = take()
        if keyword in ("input", "output", "inout", "wire"):
            span = None
            if peek() == "[":
                take("[")
                first = int(take())
                take(":")
                last = int(take())
                take("]")
                span = (first, last)
            while True:
                identifier = name(take())
                if span:
                    ranges[identifier] = span
                if peek() != ",":
                    break
                take(",")
            take(";")
        elif keyword == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                fail("assignment of unequal widths")
            aliases += zip(left, right)
        else:
            master = keyword
            instance = name(take())
            if instance in netlist.masters:
                fail(f"instance {instance} defined twice")
            netlist.masters[instance] = master
            take("(")
            while peek() == ".":
                take(".")
                pin = take()
                take("(")
                nets = expression()
                take(")")
                for net in nets:
                    netlist.connect(instance, pin, net)
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
    take("endmodule")
    if aliases:
        merge_aliases(netlist, aliases)
    return netlist


def merge_aliases(netlist, aliases):
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        if left is not None and right is not None:
            parent[root(left)] = root(right)
    for table in (netlist.drivers, netlist.loads):
        for net in list(table):
            target = root(net)
            if target != net:
                table[target] += table.pop(net)
    for instance in netlist.outputs:
        netlist.outputs[instance] = {root(net) for net in netlist.outputs[instance]}
    for instance in netlist.inputs:
        netlist.inputs[instance] = [(pin, root(net)) for pin, net in netlist.inputs[instance]]


# def layout
def def_records(lines, start, path):
    header = lines[start].split()
    count = int(header[1])
    records = []
    current = []
    number = start + 1
    while not lines[number].startswith("END "):
        line = lines[number].strip()
        if line.startswith("- "):
            if current:
                raise SurveyError(f"{path}:{number + 1}: record before the end of the last one")
            current = [line]
        elif current:
            current.append(line)
        elif line:
            raise SurveyError(f"{path}:{number + 1}: cannot parse {line[:40]!r}")
        if current and line.endswith(";"):
            records.append((number + 1, current))
            current = []
        number += 1
        if number >= len(lines):
            raise SurveyError(f"{path}: {header[0]} has no end")
    if current or len(records) != count:
        raise SurveyError(f"{path}: {header[0]} declares {count} records and holds {len(records)}")
    return records


def read_def(path):
    lines = read_text(path).splitlines()
    design = None
    sections = {}
    for number, line in enumerate(lines):
        if line.startswith("DESIGN "):
            design = line.split()[1]
        for section in ("COMPONENTS", "NETS"):
            if line.startswith(section + " "):
                sections[section] = number
    if design is None or set(sections) != {"COMPONENTS", "NETS"}:
        raise SurveyError(f"{path}: no DESIGN, COMPONENTS or NETS section")
    netlist = Netlist(design)
    for number, record in def_records(lines, sections["COMPONENTS"], path):
        fields = record[0].split()
        if len(fields) < 3:
            raise SurveyError(f"{path}:{number}: cannot parse component {record[0][:40]!r}")
        netlist.masters[fields[1].replace("\\", "")] = fields[2]
    for number, record in def_records(lines, sections["NETS"], path):
        head = []
        for line in record:
            if line.startswith("+") or line.startswith("NEW"):
                break
            head.append(line)
        head = " ".join(head)
        net = head.split()[1].replace("\\", "")
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance == "PIN":
                continue
            instance = instance.replace("\\", "")
            if instance not in netlist.masters:
                raise SurveyError(f"{path}:{number}: net {net} reaches unknown instance {instance}")
            netlist.connect(instance, re.sub(r"\[\d+\]$", "", pin), net)
    return netlist


def read_layout(path):
    return read_def(path) if Path(path).suffix == ".def" else read_verilog(path)


# attribution
def attribute(netlist, rules):
    blocks = {instance for instance, master in netlist.masters.items()
              if not master.startswith("sg13g2_") and not master.startswith("RM_")}
    kinds = {instance: kind_of(instance, master) for instance, master in netlist.masters.items()}
    labels = {}
    method = {}
    for instance in netlist.masters:
        if kinds[instance] == "fill":
            continue
        unit = unit_of(instance, rules)
        if unit:
            labels[instance] = unit
            method[instance] = "name"

    tree = {instance for instance in netlist.masters if kinds[instance] == "clock buffers" and instance not in labels}
    flat = {instance for instance in netlist.masters
            if kinds[instance] != "fill" and instance not in labels and instance not in tree}

    for instance in flat:
        for net in sorted(netlist.outputs[instance]):
            unit = unit_of(net, rules)
            if unit:
                labels[instance] = unit
                method[instance] = "net name"
                break

    def load_votes(instance, scan):
        votes = Counter()
        for net in netlist.outputs[instance]:
            for load, pin in netlist.loads[net]:
                if load in labels and load not in blocks and (scan or pin not in SCAN_PINS):
                    votes[labels[load]] += 1
        return votes

    def driver_votes(instance):
        votes = Counter()
        for _, net in netlist.inputs[instance]:
            for driver in netlist.drivers[net]:
                if driver in labels and driver not in blocks:
                    votes[labels[driver]] += 1
        return votes

    def neighbour_votes(instance):
        votes = load_votes(instance, True) + driver_votes(instance)
        for _, net in netlist.inputs[instance]:
            for load, _ in netlist.loads[net]:
                if load != instance and load in labels and load not in blocks:
                    votes[labels[load]] += 1
        return votes

    def upstream(instance):
        return {driver for _, net in netlist.inputs[instance] for driver in netlist.drivers[net]}

    def downstream(instance):
        return {load for net in netlist.outputs[instance] for load, _ in netlist.loads[net]}

    def spread(tag, votes_of, next_of):
        pending = {instance for instance in flat if instance not in labels}
        while pending:
            assigned = {}
            for instance in pending:
                votes = votes_of(instance)
                if votes:
                    assigned[instance] = winner(votes)
            labels.update(assigned)
            pending = set()
            for instance in assigned:
                method[instance] = tag
                pending |= {other for other in next_of(instance) if other in flat and other not in labels}

    spread("loads", lambda instance: load_votes(instance, False), upstream)
    spread("drivers", driver_votes, downstream)
    spread("neighbours", neighbour_votes, lambda instance: upstream(instance) | downstream(instance))

    for instance in tree:
        votes = Counter()
        for net in netlist.outputs[instance]:
            for load, _ in netlist.loads[net]:
                if load in labels and load not in tree and load not in blocks:
                    votes[labels[load]] += 1
        labels[instance] = winner(votes) if votes else SHARED_TREE
        method[instance] = "clock loads" if votes else "clock trunk"

    for instance in flat:
        if instance not in labels:
            labels[instance] = UNATTRIBUTED
            method[instance] = "none"
    return labels, kinds, method


# sign-off run
def read_table(path):
    text = read_text(path)
    lines = text.split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != TABLE_HEADER:
        raise SurveyError(f"{path}:1: header is not {' '.join(TABLE_HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(TABLE_HEADER):
            raise SurveyError(f"{path}:{number}: cannot parse line of {len(fields)} fields: {line[:60]!r}")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise SurveyError(f"{path}:{number}: cannot parse a power value in {line[:60]!r}")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise SurveyError(f"{path}:{number}: internal, switching and leakage do not add up to the total")
        if fields[0] in rows:
            raise SurveyError(f"{path}:{number}: instance {fields[0]} listed twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not text.endswith("\n"):
        raise SurveyError(f"{path}:{len(lines)}: last line is not terminated, so the table may be cut short")
    return rows


ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        try:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except (AttributeError, ValueError):
            raise SurveyError(f"{path}:{number}: cannot parse {line[:60]!r}")
    if "clk" not in activity or activity["clk"][0] <= 0:
        raise SurveyError(f"{path}: no toggle rate for the clock port clk")
    return activity


def read_report(path):
    try:
        report = json.loads(read_text(path))
        power = float(report["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError):
        raise SurveyError(f"{path}: no figures.power_mw")
    return report, power


def check_input(report, report_path, path):
    tail = "/".join(Path(path).resolve().parts[-2:])
    for key, digest in report.get("inputs", {}).items():
        if key.endswith(tail):
            actual = hashlib.sha256(Path(path).read_bytes()).hexdigest()
            if actual != digest:
                raise SurveyError(f"{path} is not the {key} that {report_path} was signed off on")
            return f"{tail} matches the run's input"
    return f"{tail} is not among the run's inputs, so its match is not checked"


class Run:
    def __init__(self, table_path, report_path, activity_path):
        self.table_path = table_path
        self.report_path = report_path
        self.rows = read_table(table_path)
        self.report, self.power_mw = read_report(report_path)
        self.activity = read_activity(activity_path)
        self.clock_hz = self.activity["clk"][0] / 2

    def clock_rate(self, instance):
        for pin in CLOCK_PINS:
            if f"{instance}.{pin}" in self.activity:
                return self.activity[f"{instance}.{pin}"][0]
        raise SurveyError(f"{self.table_path}: register {instance} has no clock activity")

    def rate(self, instance, pin):
        return self.activity.get(f"{instance}.{pin}", (0.0, 0.0))[0]

    # the clock pin energy comes from registers whose D, Q and scan input never
    # toggle, because their internal power is then the clock pin's alone
    @functools.cached_property
    def energy(self):
        samples = defaultdict(list)
        for instance, (master, internal, *_) in self.rows.items():
            if kind_of(instance, master) != "flops":
                continue
            clock = self.clock_rate(instance)
            if clock > 0 and not any(self.rate(instance, pin) for pin in ("D", "Q", "SCD")):
                samples[master].append(internal / clock)
        if not samples:
            raise SurveyError(f"{self.table_path}: no register without data activity, so no clock pin energy")
        energy = {master: statistics.median(values) for master, values in samples.items()}
        energy[None] = statistics.median(value for values in samples.values() for value in values)
        self.energy_samples = {master: (len(values), min(values), max(values)) for master, values in samples.items()}
        return energy

    def split(self, instance):
        master, internal, switching, leakage, total = self.rows[instance]
        kind = kind_of(instance, master)
        parts = dict.fromkeys(CATEGORIES, 0.0)
        if kind in ("clock gates", "clock buffers"):
            parts["clock"] = total
        elif kind == "flops":
            pins = min(internal, self.energy.get(master, self.energy[None]) * self.clock_rate(instance))
            parts["clock"] = pins
            parts["registers"] = total - pins
        elif master.startswith("RM_"):
            parts["SRAMs"] = total
        else:
            parts["logic"] = total
        return parts

    @functools.cached_property
    def category_totals(self):
        totals = dict.fromkeys(CATEGORIES, 0.0)
        for instance in self.rows:
            for category, value in self.split(instance).items():
                totals[category] += value
        return totals

    def table_mw(self):
        return 1e3 * sum(row[4] for row in self.rows.values())


def run_paths(table, report, activity):
    table = Path(table)
    folder = table.resolve().parent.parent
    return table, Path(report or folder / "report.json"), Path(activity or folder / "activity" / "activity.tcl")


# output
def number(value, digits=3):
    return f"{value:,.{digits}f}" if isinstance(value, float) else f"{value:,}"


def rst_table(title, header, rows, footer=None):
    cells = [header] + [[number(value) if not isinstance(value, str) else value for value in row] for row in rows]
    if footer:
        cells.append([number(value) if not isinstance(value, str) else value for value in footer])
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(value.ljust(width) if column == 0 else value.rjust(width)
                        for column, (value, width) in enumerate(zip(row, widths))).rstrip()

    out = [title, "-" * len(title), "", rule, line(cells[0]), rule]
    out += [line(row) for row in cells[1:]]
    out += [rule, "", ""]
    return "\n".join(out)


def ordered(units, rules):
    order = [unit for _, unit in rules]
    order += [SHARED_TREE, UNATTRIBUTED]
    return sorted(units, key=lambda unit: (order.index(unit) if unit in order else len(order), unit))


def cell_table(title, netlist, labels, kinds, rules):
    counts = defaultdict(Counter)
    fill = 0
    for instance in netlist.masters:
        if kinds[instance] == "fill":
            fill += 1
        else:
            counts[labels[instance]][kinds[instance]] += 1
    rows = []
    for unit in ordered(counts, rules):
        rows.append([unit] + [counts[unit][kind] for kind in KINDS] + [sum(counts[unit].values())])
    total = ["total"] + [sum(row[column] for row in rows) for column in range(1, len(KINDS) + 2)]
    text = rst_table(title, ["unit"] + list(KINDS) + ["cells"], rows, total)
    return text + f"Fill and decap cells, counted apart: {fill:,}.\n"


def attribution_note(netlist, labels, kinds, method, power=None):
    flat = [instance for instance in netlist.masters if instance in method and method[instance] != "name"]
    counts = Counter(method[instance] for instance in flat)
    placed = sum(1 for instance in netlist.masters if kinds[instance] != "fill")
    left = [instance for instance in flat if labels[instance] == UNATTRIBUTED]
    parts = ", ".join(f"{counts[tag]:,} by {tag}" for tag in
                      ("net name", "loads", "drivers", "neighbours", "clock loads", "clock trunk") if counts[tag])
    text = (f"Of {placed:,} cells, {placed - len(flat):,} carry a unit in their own name and {len(flat):,} are "
            f"attributed by connectivity ({parts}). {len(left):,} stay unattributed "
            f"({100.0 * len(left) / max(1, placed):.2f}% of the cells")
    if power is not None:
        share = sum(power.get(instance, 0.0) for instance in left)
        text += f", {1e3 * share:.4f} mW"
    return paragraph(text + ").")


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), 79) + "\n"


def check_layout(run, layout, table_path, layout_path):
    # a netlist holds no fill, so it is taken from the table
    if not any(kind_of(instance, master) == "fill" for instance, master in layout.masters.items()):
        for instance, (master, *_) in run.rows.items():
            if kind_of(instance, master) == "fill" and instance not in layout.masters:
                layout.masters[instance] = master
    only_table = set(run.rows) - set(layout.masters)
    only_layout = set(layout.masters) - set(run.rows)
    if only_table or only_layout:
        example = sorted(only_table or only_layout)[0]
        raise SurveyError(f"{table_path} and {layout_path} differ: {len(only_table)} instances only in the table "
                          f"and {len(only_layout)} only in the layout (for example {example})")
    for instance, master in layout.masters.items():
        if run.rows[instance][0] != master:
            raise SurveyError(f"{instance} is {master} in the layout and {run.rows[instance][0]} in the table")


def read_blocks(entries, run):
    blocks = {}
    for entry in entries:
        master, _, table = entry.partition("=")
        if not table:
            raise SurveyError(f"--block {entry}: expected MASTER=TABLE")
        block = Run(*run_paths(table, None, None))
        if block.report.get("top") != master:
            raise SurveyError(f"--block {entry}: that run is of {block.report.get('top')}, not {master}")
        if abs(block.table_mw() - block.power_mw) > TOLERANCE_MW:
            raise SurveyError(f"{table} adds up to {block.table_mw():.4f} mW, and {block.report_path} gives "
                              f"{block.power_mw:.4f} mW")
        blocks[master] = block
    for instance, (master, *_) in run.rows.items():
        if not master.startswith("sg13g2_") and not master.startswith("RM_") and master not in blocks:
            raise SurveyError(f"{instance} is a {master}, whose power the table leaves out; "
                              f"give --block {master}=TABLE")
    return blocks


def power_section(run, blocks, labels, kinds, rules):
    power = defaultdict(lambda: dict.fromkeys(CATEGORIES, 0.0))
    cells = Counter()
    for instance, (master, *_, total) in run.rows.items():
        if kinds[instance] == "fill":
            if total > 0:
                power["fill"]["logic"] += 1e3 * total
            continue
        unit = labels[instance]
        cells[unit] += 1
        parts = blocks[master].category_totals if master in blocks else run.split(instance)
        for category, value in parts.items():
            power[unit][category] += 1e3 * value
    level_mw = sum(sum(parts.values()) for parts in power.values())
    if abs(level_mw - run.power_mw) > TOLERANCE_MW:
        raise SurveyError(f"the units add up to {level_mw:.4f} mW and {run.report_path} gives "
                          f"{run.power_mw:.4f} mW")

    rows = []
    for unit in ordered(power, rules):
        total = sum(power[unit].values())
        rows.append([unit, cells[unit]] + [power[unit][category] for category in CATEGORIES] +
                    [total, 100.0 * total / level_mw])
    footer = ["total", sum(cells.values())] + [sum(row[column] for row in rows) for column in range(2, 8)]
    text = rst_table("Power by unit (mW)",
                     ["unit", "cells", "clock network", "registers", "logic", "SRAMs", "total", "share %"],
                     rows, footer)
    text += paragraph(f"The total of {level_mw:.3f} mW matches the run's power_mw of {run.power_mw:.3f} mW "
                      f"within {TOLERANCE_MW} mW.")
    figures = run.report.get("figures", {})
    tree = sum(row[4] for instance, row in run.rows.items() if kinds[instance] in ("clock buffers", "clock gates"))
    registers = sum(row[4] for instance, row in run.rows.items() if kinds[instance] == "flops")
    if "clock_power_mw" in figures and "sequential_power_mw" in figures:
        text += paragraph(f"""The level's own clock buffers and gates add up to {1e3 * tree:.3f} mW against the
            run's clock_power_mw of {figures['clock_power_mw']:.3f} mW, and its registers to
            {1e3 * registers:.3f} mW against its sequential_power_mw of {figures['sequential_power_mw']:.3f}
            mW.""")
    for master, block in blocks.items():
        count = sum(1 for row in run.rows.values() if row[0] == master)
        text += paragraph(f"Each of the {count} instances of {master} counts with the {block.power_mw:.3f} mW "
                          f"of its own run ({block.report_path}), split as in that run's table.")
    energies = []
    for master, value in sorted(run.energy.items(), key=lambda item: str(item[0])):
        if master:
            count, low, high = run.energy_samples[master]
            energies.append(f"{master} {1e15 * value:.2f} fJ from {count} registers, "
                            f"{1e15 * low:.2f} to {1e15 * high:.2f} fJ")
    energies = "; ".join(energies)
    text += "\n" + paragraph(f"""The clock network holds the clock buffers and clock gates, with the power of
        their output nets, and the clock pins of the registers. The table gives one internal power per
        instance, so a register's clock pin share is estimated as its clock pin's transition rate times an
        energy per transition. That energy is the median over registers whose D, Q and scan input never
        toggle ({energies}). The rest of a register's power (D, scan and Q internal power, the Q net and
        leakage) is under registers. The split cannot separate an SRAM's clock pin from its accesses, so the
        SRAM column is each macro's whole power, nor the clock wiring inside a hard block, which stays in that
        block's own figures. Glitch power is in no column, since the activity has none.""")
    return text


def clocking_section(run, labels, kinds, rules):
    clocking = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for instance in run.rows:
        if kinds[instance] != "flops":
            continue
        entry = clocking[labels[instance]]
        edges = run.clock_rate(instance) / 2
        changes = run.rate(instance, "Q")
        pins = run.split(instance)["clock"]
        entry[0] += 1
        entry[1] += edges
        entry[2] += changes
        entry[3] += pins
        entry[4] += pins * (1.0 - min(1.0, changes / edges)) if edges else 0.0
    tree = Counter()
    for instance, (*_, total) in run.rows.items():
        if kinds[instance] in ("clock buffers", "clock gates"):
            tree[labels[instance]] += 1e3 * total

    rows = []
    for unit in ordered(clocking, rules):
        count, edges, changes, pins, idle = clocking[unit]
        rows.append([unit, count, edges / count / run.clock_hz, changes / edges if edges else 0.0,
                     tree[unit], 1e3 * pins, 1e3 * idle])
    count = sum(row[1] for row in rows)
    footer = ["total", count, sum(row[2] * row[1] for row in rows) / count, "",
              sum(row[4] for row in rows), sum(row[5] for row in rows), sum(row[6] for row in rows)]
    text = rst_table("Register clocking by unit",
                     ["unit", "registers", "edges per cycle", "Q changes per edge", "tree and gates mW",
                      "clock pins mW", "idle clock pins mW"], rows, footer)
    text += paragraph(f"""Edges per cycle is the mean share of the {run.clock_hz / 1e6:.1f} MHz cycles in which
        a unit's registers are clocked, and Q changes per edge how often a clocked register's output changes.
        Idle clock pins is the clock pin power spent on edges that leave Q unchanged, which a perfect clock
        enable per register would save. The tree and gates of the shared tree ({tree[SHARED_TREE]:.3f} mW)
        are left out of the rows, and an enable saves tree power only where it empties a whole buffer's
        fanout.""")
    return text


def main():
    parser = argparse.ArgumentParser(description="Power and cells of one level by unit, from a sign-off run.")
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("layout", help="final DEF or final netlist that the run signed off")
    parser.add_argument("synthesis", help="synthesis netlist of the same level")
    parser.add_argument("--report", help="the run's report.json, by default beside power/")
    parser.add_argument("--activity", help="the run's activity.tcl, by default in activity/ beside power/")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=TABLE",
                        help="a hardened block's own power table, for its instances in this level")
    args = parser.parse_args()

    run = Run(*run_paths(args.table, args.report, args.activity))
    layout = read_layout(args.layout)
    synthesis = read_verilog(args.synthesis)
    design = layout.design
    if design not in UNITS:
        raise SurveyError(f"{args.layout}: no unit list for design {design}")
    if synthesis.design != design or run.report.get("top") != design:
        raise SurveyError(f"the layout is {design}, the synthesis netlist {synthesis.design} "
                          f"and the run {run.report.get('top')}")
    rules = [(re.compile(pattern), unit) for pattern, unit in UNITS[design]]
    matches = [check_input(run.report, run.report_path, path) for path in (args.layout, args.synthesis)]
    check_layout(run, layout, args.table, args.layout)
    blocks = read_blocks(args.block, run)

    labels, kinds, method = attribute(layout, rules)
    synthesis_labels, synthesis_kinds, synthesis_method = attribute(synthesis, rules)

    power_check = run.report.get("checks", {}).get("power", {})
    totals = [item.get("text") for item in power_check.get("items", []) if item.get("name") == "total"]
    notes = [note[0].upper() + note[1:] + "." for note in power_check.get("notes", [])]
    title = f"{design}: power and cells by unit"
    sections = [
        title + "\n" + "=" * len(title) + "\n",
        paragraph(f"Sign-off power: {' '.join(totals)}. {' '.join(notes)}"),
        paragraph(f"Inputs: {args.table}, {args.layout} ({matches[0]}), {args.synthesis} ({matches[1]})."),
        power_section(run, blocks, labels, kinds, rules),
        clocking_section(run, labels, kinds, rules),
        cell_table("Cells after layout by unit and kind", layout, labels, kinds, rules),
        attribution_note(layout, labels, kinds, method, {name: row[4] for name, row in run.rows.items()}),
        cell_table("Cells at synthesis by unit and kind", synthesis, synthesis_labels, synthesis_kinds, rules),
        attribution_note(synthesis, synthesis_labels, synthesis_kinds, synthesis_method),
        paragraph("""Cells whose own name carries no unit take the unit of the name of the net they drive,
            else the most common unit among the cells they drive (scan inputs left out), else among the cells
            that drive them, else among any cell on their nets. Clock buffers take the most common unit of the
            registers, gates and macros that they drive, and those that drive only other clock buffers or a
            hard block are the shared tree. Port buffers count as repair buffers and scan lockup latches as
            flops."""),
    ]
    print("\n".join(sections), end="")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SurveyError as error:
        print(f"power_survey: {error}", file=sys.stderr)
        sys.exit(1)
