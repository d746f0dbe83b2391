#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("target")
    parser.add_argument("--cells", type=int, default=40)
    parser.add_argument("--cell", default="sg13g2_dlygate4sd3_1")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    flop = re.search(r"^\s*sg13g2_sdfrbpq_1\s+(\\\S+\s|\w+)\s*\(((?:\\\S+\s|[^;\\])*);", text, re.M)
    if not flop:
        sys.exit(f"slow path: no scan flop in {args.netlist}")
    name = flop.group(1).strip()
    data = re.search(r"\.D\(((?:\\\S+\s|[^()])*)\)", flop.group(2))
    if not data:
        sys.exit(f"slow path: {name} has no D connection")

    # the flop's data comes through a chain of delay cells
    source = data.group(1).strip()
    source = source + " " if source.startswith("\\") else source
    cells = []
    previous = source
    for index in range(args.cells):
        net = f"slow_path_{index}"
        cells.append(f" wire {net};\n {args.cell} slow_path_cell_{index} (.A({previous}), .X({net}));\n")
        previous = net
    block = flop.group(0)
    block = block[:block.index(data.group(0))] + f".D({previous})" + block[block.index(data.group(0)) + len(data.group(0)):]
    text = text[:flop.start()] + block + text[flop.end():]
    end = text.rindex("endmodule")
    text = text[:end] + "".join(cells) + text[end:]
    Path(args.target).write_text(text)
    print(f"slow path: {args.cells} {args.cell} ahead of {name}/D")
    return 0


if __name__ == "__main__":
    sys.exit(main())
