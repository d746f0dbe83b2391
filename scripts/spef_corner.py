#!/usr/bin/env python3
"""A corner's SPEF from the nominal extraction.

Every capacitance (each net's total, to ground and coupling) is multiplied by
the corner's factor; resistances stay as extracted. The units must be 1 PF, so
that the values written mean what they say to any reader. A file without nets,
or a line in a capacitance section that is not a capacitance, fails.
"""
import argparse
import sys


def fail(message):
    sys.exit(f"spef_corner: {message}")


def scale(source, target, factor, corner):
    nets = 0
    section = None
    c_unit = None
    with open(source) as reader, open(target, "w") as writer:
        for number, line in enumerate(reader, 1):
            if line.startswith("*C_UNIT"):
                c_unit = line.split()[1:]
                if c_unit != ["1", "PF"]:
                    fail(f"{source}:{number}: capacitance unit {' '.join(c_unit)}, not 1 PF")
            elif line.startswith("*NAME_MAP") and nets == 0:
                writer.write(f"// capacitance times {factor} for {corner}, from {source.rsplit('/', 1)[-1]}"
                             " by scripts/spef_corner.py\n")
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{source}:{number}: unread net header: {line.strip()}")
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                nets += 1
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*"):
                section = None
            elif section == "cap" and line.strip():
                fields = line.split()
                if len(fields) not in (3, 4):
                    fail(f"{source}:{number}: unread capacitance: {line.strip()}")
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            writer.write(line)
    if c_unit is None:
        fail(f"{source}: no C_UNIT line")
    if nets == 0:
        fail(f"{source}: no net")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    if not 0.5 < args.factor < 2.0:
        fail(f"factor {args.factor} is no corner's")
    nets = scale(args.source, args.target, args.factor, args.corner)
    print(f"spef_corner: {nets} nets, capacitance times {args.factor} for {args.corner}")


if __name__ == "__main__":
    main()
