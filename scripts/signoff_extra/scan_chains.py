#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

CHAINS = 8
PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
BUFFER = re.compile(r"sg13g2_(buf|dlygate|dlyb)\w*")
INVERTER = re.compile(r"sg13g2_inv_\w+")
LOCKUP = re.compile(r"sg13g2_dll\w+")
CLOCK_GATE = re.compile(r"sg13g2_slgcp\w*")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

# The first two stages of each reset synchronizer have their scan input tied
# to their data input, so that they go on synchronizing the reset with scan_en
# high. No chain may start or end on a flop that samples an asynchronous input.
KEPT_OFF = {
    "u_control.u_core_reset.stage1": "core reset synchronizer, first stage",
    "u_control.u_core_reset.stage2": "core reset synchronizer, second stage",
    "u_control.u_axi_reset.stage1": "AXI reset synchronizer, first stage",
    "u_control.u_axi_reset.stage2": "AXI reset synchronizer, second stage",
}

STATEMENT = re.compile(r"(\\\S+\s|[^;\\])*;", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)")


class Broken(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_top_level(text):
    parts, depth, current, escaped = [], 0, "", False
    for char in text:
        if escaped:
            current += char
            escaped = not char.isspace()
            continue
        if char == "\\":
            escaped = True
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        current += char
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.instances = {}
        self.alias = {}
        for statement in STATEMENT.finditer(body):
            self.read(statement.group(0)[:-1].strip())

    def read(self, statement):
        words = statement.split()
        if not words:
            return
        if words[0] in ("input", "output", "inout", "wire", "reg"):
            vector = re.match(r"(input|output|inout|wire|reg)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            kind, msb, lsb, names = vector.groups()
            for name in split_top_level(names):
                name = name.strip()
                if msb is not None:
                    self.ranges[name] = (int(msb), int(lsb))
                if kind in ("input", "output", "inout"):
                    self.directions[name] = kind
            return
        if words[0] == "assign":
            left, _, right = statement[len("assign"):].partition("=")
            for first, second in zip(self.bits(left), self.bits(right)):
                self.join(first, second)
            return
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            return
        master, name, connections = match.groups()
        pins = {}
        for pin, expression in CONNECTION.findall(connections):
            pins[pin] = self.bits(expression)
        self.instances[name] = (master, pins)

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{") and expression.endswith("}"):
            inner = expression[1:-1].strip()
            repeat = re.match(r"^(\d+)\s*\{(.*)\}$", inner, re.S)
            if repeat:
                return int(repeat.group(1)) * self.bits("{" + repeat.group(2) + "}")
            result = []
            for part in split_top_level(inner):
                result += self.bits(part)
            return result
        constant = re.match(r"^(\d+)'[bhdoBHDO]", expression)
        if constant:
            return ["<constant>"] * int(constant.group(1))
        escaped = re.match(r"^(\\\S+)\s*(?:\[(\d+)(?::(\d+))?\])?$", expression)
        plain = re.match(r"^(\w+)\s*(?:\[(\d+)(?::(\d+))?\])?$", expression)
        match = escaped or plain
        if not match:
            raise Broken(f"{self.name}: cannot read the connection {expression!r}")
        name, high, low = match.groups()
        if high is None:
            if name in self.ranges:
                msb, lsb = self.ranges[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return [name]
        if low is None:
            return [f"{name}[{high}]"]
        step = -1 if int(high) >= int(low) else 1
        return [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def index(self):
        self.loads = {}
        self.pins = {}
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            flat = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    flat[pin] = self.find(bits[0])
                else:
                    for offset, bit in enumerate(bits):
                        flat[f"{pin}[{len(bits) - 1 - offset}]"] = self.find(bit)
            self.pins[name] = flat
            for pin, net in flat.items():
                self.loads.setdefault(net, []).append((name, pin))
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
        self.outputs = {}
        if self.directions.get("scan_out") == "output":
            for bit in self.bits("scan_out"):
                self.outputs[self.find(bit)] = bit
        self.ports = {}
        for port, direction in self.directions.items():
            for bit in self.bits(port):
                self.ports[self.find(bit)] = (bit, direction)
        self.roots = {}

    def source(self, net):
        """The net ahead of any buffers that drive this one."""
        seen = set()
        while net in self.drivers and net not in seen:
            seen.add(net)
            name, _ = self.drivers[net]
            master, _ = self.instances[name]
            if not BUFFER.fullmatch(master) or "A" not in self.pins[name]:
                break
            net = self.pins[name]["A"]
        return net

    def scan_flops(self):
        return sorted(name for name, (master, _) in self.instances.items() if SCAN_FLOP.fullmatch(master))

    def forwarded(self, gate):
        """A clock gate whose output reaches an output port roots a clock of its own."""
        frontier = [self.pins[gate].get("GCLK")]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if self.ports.get(net, ("", ""))[1] == "output":
                return True
            for instance, pin in self.loads.get(net, []):
                master = self.instances[instance][0]
                if pin == "A" and (BUFFER.fullmatch(master) or INVERTER.fullmatch(master)):
                    frontier += [self.pins[instance].get("X"), self.pins[instance].get("Y")]
        return False

    def clock_root(self, instance, pin):
        """The port or forwarded clock gate at the root of the tree that clocks a pin."""
        net = self.pins[instance].get(pin)
        path = []
        while net not in self.roots:
            path.append(net)
            if net is None:
                root = "an unconnected clock pin"
                break
            if net in self.ports:
                root = self.ports[net][0]
                break
            driver = self.drivers.get(net)
            if driver is None:
                root = f"the undriven net {net}"
                break
            source, _ = driver
            master = self.instances[source][0]
            if CLOCK_GATE.fullmatch(master):
                if self.forwarded(source):
                    root = source
                    break
                net = self.pins[source].get("CLK")
            elif BUFFER.fullmatch(master) or INVERTER.fullmatch(master):
                net = self.pins[source].get("A")
            else:
                root = f"{source} ({master})"
                break
            if net in path:
                root = "a loop"
                break
        else:
            root = self.roots[net]
        for step in path:
            self.roots[step] = root
        return root


def read_modules(path):
    text = strip_comments(Path(path).read_text())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*(?:\(.*?\))?\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1), match.group(2))
        module.index()
        modules[module.name] = module
    return modules


def plain(name):
    return name.lstrip("\\").strip()


def kept_off_reason(name):
    name = plain(name)
    for register, reason in KEPT_OFF.items():
        if name == register or name.startswith((register + "$", register + "[")):
            return register, reason
    return None, None


def successor(module, net, parity):
    """The next scan stages reached from a net through buffers, inverters and lockup latches."""
    found = []
    seen = set()
    frontier = [(module.find(net), parity, ())]
    while frontier:
        net, parity, lockups = frontier.pop()
        if (net, parity) in seen:
            continue
        seen.add((net, parity))
        if net in module.outputs:
            found.append(("port", module.outputs[net], parity, lockups))
        for instance, pin in module.loads.get(net, []):
            master = module.instances[instance][0]
            outputs = module.pins[instance]
            if SCAN_FLOP.fullmatch(master) and pin == "SCD":
                found.append(("flop", instance, parity, lockups))
            elif master == "xcorr_part" and re.fullmatch(r"scan_in\[\d+\]", pin):
                found.append(("partition", (instance, pin), parity, lockups))
            elif BUFFER.fullmatch(master) and pin == "A" and "X" in outputs:
                frontier.append((outputs["X"], parity, lockups))
            elif INVERTER.fullmatch(master) and pin == "A" and "Y" in outputs:
                frontier.append((outputs["Y"], parity ^ 1, lockups))
            elif LOCKUP.fullmatch(master) and pin == "D" and "Q" in outputs:
                frontier.append((outputs["Q"], parity, lockups + (instance,)))
    return found


def trace_segment(module, start_net, where):
    """Follow one chain from a net to the module's scan_out port or to a partition.

    Each flop comes with the lockup latches passed on the way to it, and so
    does the end."""
    flops = []
    names = set()
    parity = 0
    net = start_net
    while True:
        found = successor(module, net, parity)
        if len(found) != 1:
            last = flops[-1][0] if flops else f"the net {start_net}"
            what = "nothing" if not found else " and ".join(f"{kind} {name}" for kind, name, _, _ in found)
            raise Broken(f"{where}: after {len(flops)} flops the chain from {start_net} ends at {last}, "
                         f"which reaches {what} as its next scan stage")
        kind, name, parity, lockups = found[0]
        if kind != "flop":
            return flops, parity, (kind, name), lockups
        if name in names:
            raise Broken(f"{where}: the chain from {start_net} loops at {name}")
        flops.append((name, lockups))
        names.add(name)
        pins = module.pins[name]
        choices = [(pins[pin], parity ^ (pin == "Q_N")) for pin in ("Q", "Q_N") if pin in pins]
        reaches = [(out, flip) for out, flip in choices if successor(module, out, flip)]
        if not reaches:
            raise Broken(f"{where}: the chain from {start_net} stops after {len(flops)} flops at {name}, "
                         f"whose output reaches no further scan stage")
        if len(reaches) > 1:
            raise Broken(f"{where}: the scan flop {name} leads on from both of its outputs")
        net, parity = reaches[0]


def lockup_faults(module, stages, where):
    """A lockup latch wherever the chain passes between clock trees, open on the launching clock.

    Each stage is (label, tree, root, lockups ahead of it); the root is the
    clock that launches from that stage."""
    faults = []
    for (label, tree, root, _), (next_label, next_tree, _, lockups) in zip(stages, stages[1:]):
        if tree is None or next_tree is None:
            continue
        if tree != next_tree and not lockups:
            faults.append(f"{where}: no lockup latch between {label} on {tree} and {next_label} on {next_tree}")
        for latch in lockups:
            gate = module.clock_root(latch, "GATE_N")
            if gate != root:
                faults.append(f"{where}: lockup {latch} ahead of {next_label} opens on {gate}, not on {root}")
    return faults


def flop_stages(module, flops):
    stages = []
    for flop, lockups in flops:
        root = module.clock_root(flop, "CLK")
        stages.append((plain(flop), root, root, lockups))
    return stages


def trace(top, part):
    result = {"chains": [], "flops": {}, "faults": [], "lockups": 0}
    part_chains = {}
    for chain in range(CHAINS):
        where = f"xcorr_part chain {chain}"
        flops, parity, end, lockups = trace_segment(part, f"scan_in[{chain}]", where)
        if end != ("port", f"scan_out[{chain}]"):
            raise Broken(f"xcorr_part chain {chain} ends at {end[0]} {end[1]}, not at scan_out[{chain}]")
        stages = [(f"scan_in[{chain}]", None, None, ())] + flop_stages(part, flops)
        result["faults"] += lockup_faults(part, stages, where)
        part_chains[chain] = ([flop for flop, _ in flops], parity)

    for chain in range(CHAINS):
        segments = []
        net = f"scan_in[{chain}]"
        parity = 0
        order = []
        last = "no flop"
        stages = [(net, None, None, ())]
        where = f"xcorr_top chain {chain}"
        while True:
            flops, flip, end, lockups = trace_segment(top, net, where)
            parity ^= flip
            if flops or not segments:
                segments.append(("xcorr_top", len(flops)))
            for flop, _ in flops:
                result["flops"].setdefault(flop, []).append(chain)
            stages += flop_stages(top, flops)
            if flops:
                last = plain(flops[-1][0])
            kind, name = end[0], end[1]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise Broken(f"xcorr_top chain {chain} ends at {name}")
                stages.append((name, None, None, lockups))
                break
            instance, pin = name
            inner = int(re.search(r"\[(\d+)\]", pin).group(1))
            if instance in order:
                raise Broken(f"xcorr_top chain {chain} enters {instance} twice")
            order.append(instance)
            stages.append((f"{instance} chain {inner}", instance, top.clock_root(instance, "clk"), lockups))
            inner_flops, inner_parity = part_chains[inner]
            parity ^= inner_parity
            segments.append((f"{instance}:{inner}", len(inner_flops)))
            for flop in inner_flops:
                result["flops"].setdefault(f"{instance}.{flop}", []).append(chain)
            last = f"{instance}.{plain(inner_flops[-1])}"
            net = top.pins[instance].get(f"scan_out[{inner}]")
            where = f"xcorr_top chain {chain}, leaving {instance}.scan_out[{inner}]"
            if net is None:
                raise Broken(f"xcorr_top: {instance}.scan_out[{inner}] is not connected")
        result["faults"] += lockup_faults(top, stages, f"xcorr_top chain {chain}")
        result["lockups"] += sum(len(stage[3]) for stage in stages)
        result["chains"].append({
            "chain": chain,
            "length": sum(count for _, count in segments),
            "invert": parity,
            "segments": segments,
            "partitions": order,
            "last": last,
        })
    return result


def cut(path, target, chain, position):
    modules = read_modules(path)
    module = next(iter(modules.values()))
    flops, _, _, _ = trace_segment(module, f"scan_in[{chain}]", f"{module.name} chain {chain}")
    flop = flops[min(position, len(flops) - 1)][0]
    text = Path(path).read_text()
    start = re.search(r"(?<=\s)" + re.escape(flop) + r"\s*\(", text)
    end = text.index(";", start.end())
    block, count = re.subn(r"\.SCD\s*\(((?:\\\S+\s|[^()])*)\)", ".SCD(1'b0)", text[start.start():end], count=1)
    if count != 1:
        raise Broken(f"no SCD connection on {flop}")
    Path(target).write_text(text[:start.start()] + block + text[end:])
    print(f"cut: {module.name} chain {chain}, scan input of {flop} (flop {position + 1} of {len(flops)}) tied low")


def bypass(path, target, chain, position):
    """Take one flop of the top's segment off its chain and close the chain around it."""
    modules = read_modules(path)
    module = modules.get("xcorr_top")
    if module is None:
        raise Broken(f"no xcorr_top in {path}")
    flops, _, _, _ = trace_segment(module, f"scan_in[{chain}]", f"xcorr_top chain {chain}")
    if position + 1 >= len(flops):
        raise Broken(f"the top's segment of chain {chain} has only {len(flops)} flops")
    flop, following = flops[position][0], flops[position + 1][0]
    text = Path(path).read_text()
    scan_in = re.compile(r"\.SCD\s*\(((?:\\\S+\s|[^()])*)\)")
    blocks = {}
    for name in (flop, following):
        start = re.search(r"(?<=\s)" + re.escape(name) + r"\s*\(", text).start()
        blocks[name] = (start, text.index(";", start))
    first = text[slice(*blocks[flop])]
    second = text[slice(*blocks[following])]
    first_scan_in = scan_in.search(first).group(1)
    edits = [(blocks[flop], scan_in.sub(lambda _: ".SCD(1'b0)", first, count=1)),
             (blocks[following], scan_in.sub(lambda _: f".SCD({first_scan_in})", second, count=1))]
    for (start, end), block in sorted(edits, reverse=True):
        text = text[:start] + block + text[end:]
    Path(target).write_text(text)
    print(f"bypass: xcorr_top chain {chain}, {plain(flop)} (flop {position + 1} of {len(flops)}) taken off, "
          f"its scan input tied low")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    trace_parser = sub.add_parser("trace")
    trace_parser.add_argument("--top", required=True)
    trace_parser.add_argument("--part", required=True)
    trace_parser.add_argument("--json", required=True)
    trace_parser.add_argument("--plusargs", required=True)
    cut_parser = sub.add_parser("cut")
    cut_parser.add_argument("netlist")
    cut_parser.add_argument("target")
    cut_parser.add_argument("--chain", type=int, default=3)
    cut_parser.add_argument("--position", type=int, default=10)
    bypass_parser = sub.add_parser("bypass")
    bypass_parser.add_argument("netlist")
    bypass_parser.add_argument("target")
    bypass_parser.add_argument("--chain", type=int, default=5)
    bypass_parser.add_argument("--position", type=int, default=100)
    args = parser.parse_args()

    if args.command == "cut":
        cut(args.netlist, args.target, args.chain, args.position)
        return 0
    if args.command == "bypass":
        bypass(args.netlist, args.target, args.chain, args.position)
        return 0

    top = read_modules(args.top).get("xcorr_top")
    part = read_modules(args.part).get("xcorr_part")
    if top is None or part is None:
        raise Broken(f"no xcorr_top in {args.top} or no xcorr_part in {args.part}")
    result = trace(top, part)

    misses = 0

    def miss(text, names=()):
        nonlocal misses
        shown = " ".join(plain(name) for name in names[:10])
        more = f" and {len(names) - 10} more" if len(names) > 10 else ""
        print(f"MISS {text}{': ' + shown + more if names else ''}")
        misses += 1

    for entry in result["chains"]:
        planned = list(PARTITIONS)
        in_order = entry["partitions"] == planned and entry["segments"][0][0] == "xcorr_top"
        path = " ".join(f"{name} {count}" for name, count in entry["segments"])
        print(f"chain {entry['chain']}: {entry['length']} flops, {'inverting' if entry['invert'] else 'not inverting'}, "
              f"{path}, last {entry['last']}")
        if not in_order:
            miss(f"chain {entry['chain']} does not run through the top's segment and then {' '.join(planned)}")
        if kept_off_reason(entry["last"])[0]:
            miss(f"chain {entry['chain']} ends on the synchronizer flop {entry['last']}")
    for fault in result["faults"]:
        print(f"MISS {fault}")
    misses += bool(result["faults"])
    trees = {}
    for flop in result["flops"]:
        if flop in top.instances:
            root = top.clock_root(flop, "CLK")
            trees[plain(root)] = trees.get(plain(root), 0) + 1
    print(f"clock trees of the top's chain flops: {', '.join(f'{root} {count}' for root, count in sorted(trees.items()))}")
    print(f"lockup latches on the chains: {result['lockups']}")

    # every scan flop on exactly one chain, but those kept off by name
    everything = set(top.scan_flops()) | {f"{instance}.{flop}" for instance in PARTITIONS for flop in part.scan_flops()}
    traced = set(result["flops"])
    twice = sorted(flop for flop, chains in result["flops"].items() if len(chains) > 1)
    off = sorted(everything - traced)
    kept = [flop for flop in off if flop in top.instances and kept_off_reason(flop)[0]]
    loose = [flop for flop in off if flop not in kept]
    for flop in kept:
        _, reason = kept_off_reason(flop)
        pins = top.pins[flop]
        tied = pins.get("SCD") is not None and pins.get("D") is not None \
            and top.source(pins["SCD"]) == top.source(pins["D"])
        print(f"kept off the chains: {plain(flop)} ({reason}), scan input "
              f"{'tied to its data input' if tied else 'not tied to its data input'}"
              f"{', through buffers' if tied and pins['SCD'] != pins['D'] else ''}")
        if not tied:
            miss(f"the kept-off flop {plain(flop)} does not have its scan input tied to its data input")
    found = {kept_off_reason(flop)[0] for flop in top.scan_flops()} - {None}
    absent = sorted(set(KEPT_OFF) - found)
    chained = sorted(flop for flop in traced if flop in top.instances and kept_off_reason(flop)[0])
    print(f"scan flops: {len(everything)}, on the chains {len(traced)}, kept off {len(kept)}, "
          f"on no chain without a reason {len(loose)}, on two {len(twice)}")
    if loose:
        miss(f"{len(loose)} scan flops on no chain and not kept off by name", loose)
    if absent:
        miss(f"{len(absent)} flops to be kept off the chains are not in the netlist", absent)
    if chained:
        miss(f"{len(chained)} flops to be kept off the chains are on one", chained)
    if twice:
        miss(f"{len(twice)} scan flops on two chains", twice)

    lengths = [entry["length"] for entry in result["chains"]]
    for entry in result["chains"]:
        print(f"FIGURE scan_chain{entry['chain']}_length {entry['length']}")
    print(f"FIGURE scan_chain_length_max {max(lengths)}")
    print(f"FIGURE scan_chain_length_min {min(lengths)}")
    print(f"FIGURE scan_flops_kept_off {len(kept)}")
    print(f"FIGURE scan_lockups {result['lockups']}")
    Path(args.json).write_text(json.dumps(result["chains"], indent=1))
    Path(args.plusargs).write_text("".join(
        f"+length{entry['chain']}={entry['length']}\n+invert{entry['chain']}={entry['invert']}\n" for entry in result["chains"]))
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Broken, OSError) as error:
        print(f"scan chains: {error}", file=sys.stderr)
        sys.exit(1)
