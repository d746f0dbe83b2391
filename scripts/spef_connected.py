import argparse
import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def check(path):
    names = {}
    misses = []
    nets = 0
    section = None
    net = None
    pins = []
    parent = {}
    resistors = 0

    def close():
        nonlocal nets
        if net is None:
            return
        if len(pins) < 2:
            return
        nets += 1
        roots = {find(parent, pin) for pin in pins}
        if resistors == 0 or len(roots) > 1:
            label = names.get(net, net)
            misses.append(f"MISS {label}: {len(roots) if resistors else len(pins)} parts over {len(pins)} connections, "
                          f"{resistors} resistors")

    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*NAME_MAP":
                section = "names"
                continue
            if section == "names" and head.startswith("*") and len(words) == 2 and head[1:].isdigit():
                names[head] = words[1]
                continue
            if head == "*D_NET":
                close()
                net, pins, parent, resistors = words[1], [], {}, 0
                section = "net"
            elif head == "*CONN":
                section = "conn"
            elif head in ("*CAP", "*RES", "*INDUC"):
                section = head
            elif head == "*END":
                close()
                net = None
                section = None
            elif section == "conn" and head in ("*I", "*P") and len(words) >= 2:
                pins.append(words[1])
            elif section == "*RES" and len(words) >= 4:
                resistors += 1
                parent[find(parent, words[1])] = find(parent, words[2])
    if net is not None:
        misses.append(f"MISS {path}: the last net has no *END")
    return nets, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef", nargs="+")
    args = parser.parse_args()
    failed = False
    for path in args.spef:
        try:
            nets, misses = check(path)
        except OSError as error:
            print(f"MISS {path}: {error}")
            failed = True
            continue
        for line in misses:
            print(line)
        if nets == 0:
            print(f"MISS {path}: no net with two or more connections")
            failed = True
        print(f"FIGURE spef_open_nets {len(misses)} of {nets} in {path}")
        failed = failed or bool(misses)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
