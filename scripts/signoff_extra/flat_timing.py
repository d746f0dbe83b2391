#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

from netlists import Missing, pick

MODES = ("func", "shift", "capture", "mbist")
CORNERS = ("slow", "fast")


def parasitics(level, corner, stage, inputs, build):
    # the flow writes one SPEF a corner beside the final database, so the
    # parasitics always belong to the netlist read
    flow = sorted(Path(build, level).glob(f"final_{corner}*.spef"))
    if stage == "final" and flow:
        return flow[0], "the flow's extraction of the final database"
    if inputs == "latest":
        return None, "none, wires ideal"
    raise Missing(f"no parasitics of {level} at the {corner} corner: {build}/{level}/final_{corner}*.spef not built")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runner", required=True, help="the timer's command line")
    parser.add_argument("--inputs", choices=("final", "latest"), default="final")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", required=True)
    parser.add_argument("--part-netlist", help="a partition netlist in place of the chosen one")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    chosen = {}
    for level in ("xcorr_top", "xcorr_part"):
        stage, path = pick(level, args.inputs, args.build)
        chosen[level] = (stage, path)
        print(f"netlist {level}: {path}, {stage}")
    if args.part_netlist:
        chosen["xcorr_part"] = (chosen["xcorr_part"][0], Path(args.part_netlist))
        print(f"netlist xcorr_part replaced by {args.part_netlist}")
    tree = all(stage == "final" for stage, _ in chosen.values())

    figures = {}
    failures = 0
    for corner in CORNERS:
        spef = {}
        for level, (stage, _) in chosen.items():
            spef[level], source = parasitics(level, corner, stage, args.inputs, args.build)
            print(f"parasitics {level} {corner}: {spef[level] or '-'}, {source}")
        if None in spef.values() and any(spef.values()):
            print(f"note: parasitics of one level only at the {corner} corner, so neither is read")
            spef = {level: None for level in spef}
        for mode in MODES:
            environment = dict(os.environ, CORNER=corner, MODE=mode, OUT=str(out), TREE="1" if tree else "0",
                               TOP_NETLIST=str(chosen["xcorr_top"][1]), PART_NETLIST=str(chosen["xcorr_part"][1]),
                               TOP_SPEF=str(spef["xcorr_top"] or ""), PART_SPEF=str(spef["xcorr_part"] or ""))
            environment.setdefault("THREADS", "4")
            log = out / f"flat_{mode}_{corner}.log"
            with open(log, "w") as handle:
                status = subprocess.run(shlex.split(args.runner) + ["scripts/signoff_extra/flat_timing.tcl"],
                                        env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                        stdin=subprocess.DEVNULL).returncode
            text = log.read_text()
            found = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
            if status != 0 or len(found) != 4:
                print(f"{mode} {corner}: the timer failed (exit {status}), see {log}")
                print("\n".join(text.splitlines()[-10:]))
                failures += 1
                continue
            for name, value in found.items():
                print(f"FIGURE {name} {value}")
            for line in re.findall(r"^worst .*$", text, re.M):
                print(f"{mode} {corner}: {line}")
            figures.update({name: float(value) for name, value in found.items()})

    negative = sorted(name for name, value in figures.items() if name.endswith("_wns_ns") and value < 0)
    for name in negative:
        print(f"MISS {name} {figures[name]}")
    if not tree:
        print("note: no clock tree in these netlists, so clocks are ideal and hold is not meaningful")
    return 1 if failures or negative else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Missing, OSError) as error:
        print(f"flat timing: {error}", file=sys.stderr)
        sys.exit(2)
