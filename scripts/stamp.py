#!/usr/bin/env python3
import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [FILE ...]")
    stamp = Path(sys.argv[1])
    lines = []
    for name in sys.argv[2:]:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: missing input {name}")
        file_digest = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{file_digest}  {name}\n")
    text = "".join(lines)

    # rewrite only on a change, so that make sees a new date only then
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
