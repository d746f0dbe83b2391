#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# commands that need a written reason, as the sign-off rules ask of exceptions
EXCEPTIONS = ("create_generated_clock", "set_case_analysis", "set_false_path", "set_max_delay", "set_min_delay",
              "set_multicycle_path", "set_disable_timing", "set_clock_groups", "set_data_check")


def without_brackets(text):
    while True:
        shorter = re.sub(r"\[[^\[\]]*\]", "", text)
        if shorter == text:
            return text
        text = shorter


def key(command):
    """Command, option flags and clock name, which a written command shares with its source line."""
    words = without_brackets(command).split()
    flags = frozenset(word for word in words[1:] if re.fullmatch(r"-[a-z_]+", word))
    name = re.search(r"-name\s+(\S+)", command)
    return words[0], flags, name.group(1) if name else None


def commands(lines):
    """Logical commands, continuation lines joined, with the range of lines of each."""
    found = []
    start = 0
    for number, line in enumerate(lines):
        if not line.endswith("\\"):
            text = " ".join(part.rstrip("\\").strip() for part in lines[start:number + 1])
            found.append((start, number + 1, text))
            start = number + 1
    return found


def reasons(source):
    """Comment block right above each exception of the constraints, by key."""
    lines = source.read_text().splitlines()
    found = {}
    for number, line in enumerate(lines):
        text = line.strip()
        if not text.startswith(EXCEPTIONS):
            continue
        block = []
        above = number - 1
        while above >= 0 and lines[above].strip().startswith("#"):
            block.insert(0, lines[above].strip())
            above -= 1
        if block:
            found.setdefault(key(text), block)
    return found


def main():
    parser = argparse.ArgumentParser(description="plain constraints of one mode, with the reasons of the source")
    parser.add_argument("written", help="constraints as the timer wrote them from the final database")
    parser.add_argument("out")
    parser.add_argument("--source", required=True, help="the constraints that were read")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    args = parser.parse_args()

    known = reasons(Path(args.source))
    lines = [line for line in Path(args.written).read_text().splitlines() if line.strip() and not line.startswith("#")]
    out = [f"# {args.level}, mode {args.mode}, resolved on the final netlist from {args.source}", ""]
    missing = []
    noted_budgets = False
    for start, end, command in commands(lines):
        text = lines[start:end]
        word = command.split()[0]
        if word == "set_driving_cell":
            text = [re.sub(r" -library \S+", "", line) for line in text]
        if word in ("set_input_delay", "set_output_delay") and "-reference_pin" in command and not noted_budgets:
            out += ["", "# Port budgets count from the clock pin of the register whose arrival lies",
                    "# nearest the mean clock arrival of the final layout at every corner."]
            noted_budgets = True
        if word in EXCEPTIONS:
            reason = known.get(key(command))
            if reason is None:
                missing.append(command)
            else:
                out += [""] + reason
        out += text

    if missing:
        for command in missing:
            print(f"handoff_sdc: no written reason in {args.source} for: {command}", file=sys.stderr)
        return 1
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"{args.out}: {len(commands(lines))} commands, {len(known)} reasons in {args.source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
