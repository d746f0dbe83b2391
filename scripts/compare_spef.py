#!/usr/bin/env python3
"""Compares two SPEF files of one layout net by net.

Prints the nets of each and those in both, the median and mean ratio of each
net's total capacitance and of its summed resistance (first file over
second), and the totals. Nets under 0.1 fF or 1 ohm are left out of the
ratios. Used to set the flow's corner parasitics beside sign-off's.
"""
import argparse
import statistics
import sys


def load(path):
    names = {}
    nets = {}
    net = None
    section = None
    scale = None
    with open(path) as reader:
        for line in reader:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                nets[net] = [float(fields[2]) * scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = None
                section = None
            elif line.startswith("*") and section == "map" and len(line.split()) == 2:
                key, name = line.split()
                names[key] = name
            elif line.startswith("*"):
                if section != "map":
                    section = None
            elif net and section == "res" and line.strip():
                nets[net][1] += float(line.split()[3])
    if scale is None or not nets:
        sys.exit(f"compare_spef: {path} has no C_UNIT line or no net")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    first, second = load(args.first), load(args.second)
    common = sorted(set(first) & set(second))
    if not common:
        sys.exit("compare_spef: the files share no net")
    capacitance = [first[net][0] / second[net][0] for net in common if second[net][0] > 1e-4]
    resistance = [first[net][1] / second[net][1] for net in common if second[net][1] > 1.0]
    print(f"nets {len(first)} and {len(second)}, {len(common)} in both")
    print(f"capacitance ratio median {statistics.median(capacitance):.3f} mean {statistics.mean(capacitance):.3f}, "
          f"total {sum(first[net][0] for net in common):.2f} pF against {sum(second[net][0] for net in common):.2f} pF")
    print(f"resistance ratio median {statistics.median(resistance):.3f} mean {statistics.mean(resistance):.3f}, "
          f"total {sum(first[net][1] for net in common) / 1e6:.3f} Mohm against {sum(second[net][1] for net in common) / 1e6:.3f} Mohm")


if __name__ == "__main__":
    main()
