#!/usr/bin/env python3
"""Hold cells of the ECO stage by endpoint group, from hold_survey.tcl's files.

Usage: hold_groups.py ENDPOINTS SLACK [SLACK ...]

ENDPOINTS holds "cell master pin" lines, each SLACK the "pin NAME hold H setup S"
and "sram" lines of one mode and corner. A group is the endpoint's unit and pin
kind, and its slack is the worst over the SLACK files, read before the stage.
"""
import re
import statistics
import sys
from collections import defaultdict

KINDS = (
    ("scan input", re.compile(r"/SCD$")),
    ("scan enable", re.compile(r"/SCE$")),
    ("data input", re.compile(r"/D$")),
    ("SRAM address", re.compile(r"/A_(BIST_)?ADDR\[")),
    ("SRAM data", re.compile(r"/A_(BIST_)?DIN\[")),
    ("SRAM control", re.compile(r"/A_(BIST_)?(MEN|WEN|REN|BM)")),
)


def group_of(pin):
    unit = re.sub(r"\\", "", pin).split("/")[0].split(".")[0]
    unit = re.sub(r"\[\d+\]", "", unit)
    if unit.startswith("_") or unit.startswith("input") or unit.startswith("output"):
        unit = "unit not named"
    kind = next((name for name, pattern in KINDS if pattern.search(pin)), "logic input")
    return unit, kind


def read_lines(path, pattern):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = pattern.match(line)
            if not match:
                raise SystemExit(f"hold_groups: {path}:{number}: cannot read: {line.rstrip()}")
            rows.append(match.groups())
    return rows


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    endpoints = read_lines(sys.argv[1], re.compile(r"^(\S+) (\S+) (\S+)$"))
    slack_line = re.compile(r"^(?:pin (\S+) hold (\S+) setup \S+|sram (\S+) clock (\S+) registers (\S+) count (\d+))$")
    worst = {}
    for path in sys.argv[2:]:
        for pin, hold, sram, clock, registers, count in read_lines(path, slack_line):
            if pin is None:
                continue
            pin = pin.replace("\\", "")
            worst[pin] = min(float(hold), worst.get(pin, float("inf")))

    cells = defaultdict(set)
    pins = defaultdict(set)
    for cell, master, pin in endpoints:
        if not cell.startswith("hold"):
            continue
        pin = pin.replace("\\", "")
        if pin not in worst:
            raise SystemExit(f"hold_groups: no slack for {pin}")
        group = group_of(pin)
        cells[group].add(cell)
        pins[group].add(pin)

    total = set().union(*cells.values()) if cells else set()
    print(f"hold cells {len(total)}")
    print(f"{'unit':16} {'endpoint':14} {'cells':>6} {'pins':>6} {'worst_ns':>9} {'median_ns':>9}")
    for group in sorted(cells, key=lambda g: -len(cells[g])):
        slacks = [worst[pin] for pin in pins[group]]
        print(f"{group[0]:16} {group[1]:14} {len(cells[group]):6d} {len(pins[group]):6d} "
              f"{min(slacks):9.3f} {statistics.median(slacks):9.3f}")


if __name__ == "__main__":
    main()
