#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from targets import Missing, layout

GAP = 3.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inputs", choices=("final", "latest"), default="final")
    parser.add_argument("--build", default="build")
    parser.add_argument("--def", dest="def_path", help="a top layout in place of the chosen one")
    parser.add_argument("target")
    args = parser.parse_args()

    source = Path(args.def_path) if args.def_path else layout("xcorr_top", args.inputs, args.build)
    text = source.read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # a wide horizontal strap of VDD, and a copy of it 3 um above
    special = text.index("\nSPECIALNETS")
    net = re.compile(r"^\s*- VDD\b.*?;", re.S | re.M).search(text, special)
    if not net:
        raise Missing(f"{source} has no VDD wiring")
    for width, x1, y1, x2, y2 in re.findall(r"TopMetal2 (\d+)(?: \+ \S+ \S+)* \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", net.group(0)):
        horizontal = y2 == "*" or y2 == y1
        if int(width) > 5 * scale and horizontal and x2 != "*" and abs(int(x2) - int(x1)) > 60 * scale:
            y = int(y1) + int(width) + int(GAP * scale)
            wire = f"\n      NEW TopMetal2 {width} + SHAPE STRIPE ( {x1} {y} ) ( {x2} {y} )"
            end = net.end() - 1
            Path(args.target).write_text(text[:end] + wire + text[end:])
            print(f"close strap: TopMetal2 {int(width) / scale} um wide at y {y / scale} um, {GAP} um from the strap at {int(y1) / scale}")
            return 0
    raise Missing(f"{source} has no horizontal VDD strap on TopMetal2 wider than 5 um")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Missing, OSError) as error:
        print(f"close strap: {error}", file=sys.stderr)
        sys.exit(2)
