#!/usr/bin/env python3
import math
import re
import sys


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"drop_island.py: no {name} section")
    statements = [part.strip() for part in match.group(2).split(";") if part.strip()]
    return match, statements


def rebuilt(name, statements):
    return f"{name} {len(statements)} ;\n" + "".join(f"    {statement} ;\n" for statement in statements) + f"END {name}\n"


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: drop_island.py IN.def OUT.def X_UM Y_UM")
    source, target = sys.argv[1:3]
    point = (float(sys.argv[3]), float(sys.argv[4]))
    text = open(source).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # the island whose cells lie nearest the point
    components, statements = section(text, "COMPONENTS")
    origins = {}
    for statement in statements:
        name = statement.split()[1]
        island = re.fullmatch(r"(spare_i\d+)_\w+", name)
        where = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        if island and where:
            origins.setdefault(island.group(1), []).append((int(where.group(1)) / scale, int(where.group(2)) / scale))
    if not origins:
        sys.exit(f"drop_island.py: no spare island in {source}")

    def offset(island):
        xs, ys = zip(*origins[island])
        return math.hypot((min(xs) + max(xs)) / 2 - point[0], (min(ys) + max(ys)) / 2 - point[1])

    chosen = min(origins, key=offset)
    dropped = {statement.split()[1] for statement in statements if statement.split()[1].startswith(chosen + "_")}
    kept_components = [statement for statement in statements if statement.split()[1] not in dropped]

    # nets as connections and options
    nets_match, statements = section(text, "NETS")
    nets = {}
    for statement in statements:
        name = statement.split()[1]
        rest = statement[statement.index(name) + len(name):]
        connections, plus, options = rest.partition("+")
        nets[name] = (re.findall(r"\( (\S+) (\S+) \)", connections), plus + options)

    # The spare flops lie on the scan chains, so each one is bridged: the
    # loads of its Q join the net on its SCD, as if the stitch had passed it by.
    bridged = 0
    for flop in sorted(dropped):
        found = {pin: name for name, (connections, _) in nets.items()
                 for instance, pin in connections if instance == flop and pin in ("SCD", "Q")}
        if "SCD" in found and "Q" in found and found["SCD"] != found["Q"]:
            into, out = found["SCD"], found["Q"]
            loads = [connection for connection in nets.pop(out)[0] if connection != (flop, "Q")]
            nets[into] = (nets[into][0] + loads, nets[into][1])
            bridged += 1

    kept_nets = []
    removed = 0
    for name, (connections, options) in nets.items():
        connections = [(instance, pin) for instance, pin in connections if instance not in dropped]
        if not connections:
            removed += 1
            continue
        pins = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
        kept_nets.append(f"- {name} {pins} {options.strip()}".rstrip())

    text = (text[:components.start()] + rebuilt("COMPONENTS", kept_components) + text[components.end():nets_match.start()]
            + rebuilt("NETS", kept_nets) + text[nets_match.end():])
    open(target, "w").write(text)
    print(f"dropped {chosen}, {offset(chosen):.2f} um from {point[0]} {point[1]}: {len(dropped)} cells, "
          f"{bridged} flops bridged on their chains, {removed} nets left empty")


if __name__ == "__main__":
    main()
