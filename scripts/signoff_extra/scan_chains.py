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
        self.outputs = {}
        if self.directions.get("scan_out") == "output":
            for bit in self.bits("scan_out"):
                self.outputs[self.find(bit)] = bit

    def scan_flops(self):
        return sorted(name for name, (master, _) in self.instances.items() if SCAN_FLOP.fullmatch(master))


def read_modules(path):
    text = strip_comments(Path(path).read_text())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*(?:\(.*?\))?\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1), match.group(2))
        module.index()
        modules[module.name] = module
    return modules


def successor(module, net, parity):
    """The next scan stage reached from a net through buffers, inverters and lockup latches."""
    found = []
    seen = set()
    frontier = [(module.find(net), parity)]
    while frontier:
        net, parity = frontier.pop()
        if (net, parity) in seen:
            continue
        seen.add((net, parity))
        if net in module.outputs:
            found.append(("port", module.outputs[net], parity))
        for instance, pin in module.loads.get(net, []):
            master = module.instances[instance][0]
            outputs = module.pins[instance]
            if SCAN_FLOP.fullmatch(master) and pin == "SCD":
                found.append(("flop", instance, parity))
            elif master == "xcorr_part" and re.fullmatch(r"scan_in\[\d+\]", pin):
                found.append(("partition", (instance, pin), parity))
            elif BUFFER.fullmatch(master) and pin == "A" and "X" in outputs:
                frontier.append((outputs["X"], parity))
            elif INVERTER.fullmatch(master) and pin == "A" and "Y" in outputs:
                frontier.append((outputs["Y"], parity ^ 1))
            elif LOCKUP.fullmatch(master) and pin == "D" and "Q" in outputs:
                frontier.append((outputs["Q"], parity))
    return found


def trace_segment(module, start_net, where):
    """Follow one chain from a net to the module's scan_out port or to a partition."""
    flops = []
    parity = 0
    net = start_net
    while True:
        found = successor(module, net, parity)
        if len(found) != 1:
            last = flops[-1] if flops else f"the net {start_net}"
            what = "nothing" if not found else " and ".join(f"{kind} {name}" for kind, name, _ in found)
            raise Broken(f"{where}: after {len(flops)} flops the chain from {start_net} ends at {last}, "
                         f"which reaches {what} as its next scan stage")
        kind, name, parity = found[0]
        if kind != "flop":
            return flops, parity, (kind, name)
        if name in flops:
            raise Broken(f"{where}: the chain from {start_net} loops at {name}")
        flops.append(name)
        pins = module.pins[name]
        choices = [(pins[pin], parity ^ (pin == "Q_N")) for pin in ("Q", "Q_N") if pin in pins]
        reaches = [(out, flip) for out, flip in choices if successor(module, out, flip)]
        if not reaches:
            raise Broken(f"{where}: the chain from {start_net} stops after {len(flops)} flops at {name}, "
                         f"whose output reaches no further scan stage")
        if len(reaches) > 1:
            raise Broken(f"{where}: the scan flop {name} leads on from both of its outputs")
        net, parity = reaches[0]


def trace(top, part):
    result = {"chains": [], "flops": {}}
    part_chains = {}
    for chain in range(CHAINS):
        flops, parity, end = trace_segment(part, f"scan_in[{chain}]", f"xcorr_part chain {chain}")
        if end != ("port", f"scan_out[{chain}]"):
            raise Broken(f"xcorr_part chain {chain} ends at {end[0]} {end[1]}, not at scan_out[{chain}]")
        part_chains[chain] = (flops, parity)

    for chain in range(CHAINS):
        segments = []
        net = f"scan_in[{chain}]"
        parity = 0
        order = []
        where = f"xcorr_top chain {chain}"
        while True:
            flops, flip, end = trace_segment(top, net, where)
            parity ^= flip
            if flops or not segments:
                segments.append(("xcorr_top", len(flops)))
            for flop in flops:
                result["flops"].setdefault(flop, []).append(chain)
            kind, name = end[0], end[1]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise Broken(f"xcorr_top chain {chain} ends at {name}")
                break
            instance, pin = name
            inner = int(re.search(r"\[(\d+)\]", pin).group(1))
            if instance in order:
                raise Broken(f"xcorr_top chain {chain} enters {instance} twice")
            order.append(instance)
            inner_flops, inner_parity = part_chains[inner]
            parity ^= inner_parity
            segments.append((f"{instance}:{inner}", len(inner_flops)))
            for flop in inner_flops:
                result["flops"].setdefault(f"{instance}.{flop}", []).append(chain)
            net = top.pins[instance].get(f"scan_out[{inner}]")
            where = f"xcorr_top chain {chain}, leaving {instance}.scan_out[{inner}]"
            if net is None:
                raise Broken(f"xcorr_top: {instance}.scan_out[{inner}] is not connected")
        result["chains"].append({
            "chain": chain,
            "length": sum(count for _, count in segments),
            "invert": parity,
            "segments": segments,
            "partitions": order,
        })
    return result


def cut(path, target, chain, position):
    modules = read_modules(path)
    module = next(iter(modules.values()))
    flops, _, _ = trace_segment(module, f"scan_in[{chain}]", f"{module.name} chain {chain}")
    flop = flops[min(position, len(flops) - 1)]
    text = Path(path).read_text()
    start = re.search(re.escape(flop) + r"\s*\(", text)
    end = text.index(";", start.end())
    block, count = re.subn(r"\.SCD\s*\(((?:\\\S+\s|[^()])*)\)", ".SCD(1'b0)", text[start.start():end], count=1)
    if count != 1:
        raise Broken(f"no SCD connection on {flop}")
    Path(target).write_text(text[:start.start()] + block + text[end:])
    print(f"cut: {module.name} chain {chain}, scan input of {flop} (flop {position + 1} of {len(flops)}) tied low")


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
    args = parser.parse_args()

    if args.command == "cut":
        cut(args.netlist, args.target, args.chain, args.position)
        return 0

    top = read_modules(args.top).get("xcorr_top")
    part = read_modules(args.part).get("xcorr_part")
    if top is None or part is None:
        raise Broken(f"no xcorr_top in {args.top} or no xcorr_part in {args.part}")
    result = trace(top, part)

    # every scan flop on exactly one chain
    everything = set(top.scan_flops()) | {f"{instance}.{flop}" for instance in PARTITIONS for flop in part.scan_flops()}
    traced = set(result["flops"])
    twice = sorted(flop for flop, chains in result["flops"].items() if len(chains) > 1)
    missing = sorted(everything - traced)
    misses = 0
    for entry in result["chains"]:
        planned = list(PARTITIONS)
        in_order = entry["partitions"] == planned and entry["segments"][0][0] == "xcorr_top"
        path = " ".join(f"{name} {count}" for name, count in entry["segments"])
        print(f"chain {entry['chain']}: {entry['length']} flops, {'inverting' if entry['invert'] else 'not inverting'}, {path}")
        if not in_order:
            print(f"MISS chain {entry['chain']} does not run through the top's segment and then {' '.join(planned)}")
            misses += 1
    print(f"scan flops: {len(everything)}, on the chains {len(traced)}, on no chain {len(missing)}, on two {len(twice)}")
    if missing:
        print(f"MISS {len(missing)} scan flops on no chain, for example {' '.join(missing[:3])}")
        misses += 1
    if twice:
        print(f"MISS {len(twice)} scan flops on two chains, for example {' '.join(twice[:3])}")
        misses += 1

    lengths = [entry["length"] for entry in result["chains"]]
    print(f"FIGURE scan_chain_length_max {max(lengths)}")
    print(f"FIGURE scan_chain_length_min {min(lengths)}")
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
