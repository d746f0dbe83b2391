#!/usr/bin/env python3
"""Placed cells of each level by kind, from the final DEFs, for the README's size table."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

KINDS = (
    ("filler", re.compile(r"sg13g2_fill")),
    ("decoupling", re.compile(r"sg13g2_decap")),
    ("macro", re.compile(r"^(RM_IHPSG13|xcorr_part$)")),
    ("flop or latch", re.compile(r"sg13g2_(s?dfr|dfr|dll|dlh|sdf)")),
    ("clock gate", re.compile(r"sg13g2_s?lgcp")),
    ("buffer or inverter", re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)")),
    ("tie or antenna", re.compile(r"sg13g2_(tie|antenna)")),
)


def placed(def_path):
    text = def_path.read_text()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"cell_counts: {def_path} has no COMPONENTS section")
    counts = Counter()
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M):
        if name.startswith("spare_"):
            counts["spare"] += 1
            continue
        kind = next((kind for kind, pattern in KINDS if pattern.search(master)), "logic")
        counts[kind] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=Path)
    args = parser.parse_args()
    levels = {}
    for level in ("xcorr_part", "xcorr_top"):
        path = args.build / level / "final.def"
        if not path.exists():
            sys.exit(f"cell_counts: no {path}")
        levels[level] = placed(path)
    # placed counts leave out fill and decoupling, as in earlier releases
    order = ["logic", "flop or latch", "clock gate", "buffer or inverter", "tie or antenna", "spare"]
    print("level         " + "  ".join(f"{kind:>18}" for kind in order) + "   placed   macros  decoupling")
    for level, counts in levels.items():
        cells = sum(counts[kind] for kind in order)
        print(f"{level:12}  " + "  ".join(f"{counts[kind]:18d}" for kind in order)
              + f"  {cells:7d}  {counts['macro']:7d}  {counts['decoupling']:10d}")
        print(f"FIGURE placed_cells_{level} {cells}")
        print(f"FIGURE decoupling_cells_{level} {counts['decoupling']}")
    total = sum(levels["xcorr_top"][kind] for kind in order) + 4 * sum(levels["xcorr_part"][kind] for kind in order)
    print(f"FIGURE placed_cells_total {total}")


if __name__ == "__main__":
    main()
