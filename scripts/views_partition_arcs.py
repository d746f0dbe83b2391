#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

# which table columns hold each figure
COLUMN = {"late": "late_ns", "early": "early_ns"}
NAMES = {
    ("input", "late"): "setup",
    ("input", "early"): "hold",
    ("output", "late"): "clock to output, late",
    ("output", "early"): "clock to output, early",
}


def read(path):
    if not Path(path).is_file():
        sys.exit(f"views_partition_arcs: no table {path}")
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="the view check's folder")
    parser.add_argument("--level", default="xcorr_top")
    parser.add_argument("--modes", nargs="+", default=["func", "capture"])
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    print(f"{args.level}: arcs whose worst path meets a partition pin, view minus layout (ps)")
    print(f"  {'mode':8} {'corner':16} {'port':14} {'figure':24} {'pin':22} {'ps':>7}")
    largest = 0.0
    for mode in args.modes:
        folder = Path(args.views) / ("" if mode == "func" else mode)
        for corner in args.corners:
            tables = {}
            for side in ("layout", "view"):
                tables[side] = {row["port"]: row for row in read(folder / f"{args.level}_{corner}_{side}.tsv")}
            for row in read(folder / f"{args.level}_{corner}_layout_partition_arcs.tsv"):
                port, figure = row["port"], row["figure"]
                layout, view = tables["layout"].get(port), tables["view"].get(port)
                if layout is None or view is None:
                    sys.exit(f"views_partition_arcs: {port} is missing from a table of {mode} {corner}")
                ours, theirs = layout[COLUMN[figure]], view[COLUMN[figure]]
                if ours == "-" or theirs == "-":
                    sys.exit(f"views_partition_arcs: {port} {figure} has no figure on one side in {mode} {corner}")
                difference = (float(theirs) - float(ours)) * 1000.0
                label = NAMES[(layout["direction"], figure)]
                largest = max(largest, abs(difference))
                print(f"  {mode:8} {corner:16} {port:14} {label:24} {row['partition_pin']:22} {difference:7.1f}")
    print(f"FIGURE views_partition_arcs_largest_ps {largest:.1f}")


if __name__ == "__main__":
    main()
