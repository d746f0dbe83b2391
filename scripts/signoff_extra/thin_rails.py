#!/usr/bin/env python3
import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
text = Path(source).read_text()
start = text.index("\nSPECIALNETS")
end = text.index("\nEND SPECIALNETS")
section, count = re.subn(r"(ROUTED|NEW) Metal1 (\d+)", lambda match: f"{match.group(1)} Metal1 {max(2, int(match.group(2)) // 10 // 2 * 2)}",
                         text[start:end])
if count == 0:
    sys.exit(f"thin rails: no Metal1 supply wires in {source}")
Path(target).write_text(text[:start] + section + text[end:])
print(f"thin rails: {count} Metal1 supply wires at a tenth of their width")
