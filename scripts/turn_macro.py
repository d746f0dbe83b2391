#!/usr/bin/env python3
import fnmatch
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: turn_macro.py IN.def OUT.def MASTER_PATTERN ORIENTATION")
    source, target, pattern, orientation = sys.argv[1:]
    placed = re.compile(r"^(\s*-\s+\S+\s+(\S+)\s.*\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\w+)")
    turned = None
    lines = open(source).read().split("\n")

    # turn the first matching macro that is not already in that orientation
    for index, line in enumerate(lines):
        match = placed.match(line)
        if match and fnmatch.fnmatch(match.group(2), pattern) and match.group(3) != orientation:
            lines[index] = match.group(1) + orientation + line[match.end(3):]
            turned = line.split()[1]
            break
    if turned is None:
        sys.exit(f"turn_macro.py: no {pattern} to turn in {source}")
    open(target, "w").write("\n".join(lines))
    print(f"turned {turned} to {orientation}")


if __name__ == "__main__":
    main()
