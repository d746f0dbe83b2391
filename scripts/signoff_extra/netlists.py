#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = ("xcorr_top", "xcorr_part")
PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")
MACROS_EXPECTED = 18

# newest first; "final" and "synthesized" take only their own stage
STAGES = (
    ("final", "final.v"),
    ("placed", "4_place.v"),
    ("synthesized", "synth.v"),
)

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


class Missing(Exception):
    pass


def pick(level, inputs, build="build"):
    stages = STAGES if inputs == "latest" else [entry for entry in STAGES if entry[0] == inputs]
    for stage, name in stages:
        path = Path(build) / level / name
        if path.is_file():
            return stage, path
    wanted = " or ".join(str(Path(build) / level / name) for _, name in stages)
    raise Missing(f"no netlist of {level}: {wanted} not built")


def instances(text, master_pattern):
    found = []
    for match in INSTANCE.finditer(text):
        master, name = match.groups()
        if re.fullmatch(master_pattern, master):
            found.append((master, name))
    return found


def reference(name):
    # an escaped name ends at white space, so it needs one before the next dot
    return name + " " if name.startswith("\\") else name


def macros(top_text, part_text):
    found = []
    for master, name in instances(top_text, r"RM_IHPSG13_\w+"):
        found.append({"master": master, "path": reference(name), "label": name.lstrip("\\")})
    parts = [name for _, name in instances(top_text, r"xcorr_part")]
    if sorted(parts) != list(PARTITIONS):
        raise Missing(f"the top instantiates {parts or 'no partitions'}, expected {' '.join(PARTITIONS)}")
    inner = instances(part_text, r"RM_IHPSG13_\w+")
    for part in PARTITIONS:
        for master, name in inner:
            found.append({"master": master, "path": f"{part}.{reference(name)}",
                          "label": f"{part}/{name.lstrip(chr(92))}"})
    return found


def width(master):
    match = re.search(r"_(\d+)x(\d+)_", master)
    return int(match.group(2)), int(match.group(1)).bit_length() - 1


def write_monitors(found, path, stuck):
    lines = [
        f"localparam int MACRO_COUNT = {len(found)};",
        "",
        "logic [MACRO_COUNT-1:0] macro_ran;",
        "logic [MACRO_COUNT-1:0] macro_clean;",
        "",
    ]
    for index, macro in enumerate(found):
        bits, address_bits = width(macro["master"])
        pin = f"dut.{macro['path']}."
        lines += [
            f"xcorr_bist_monitor #(.WIDTH({bits}), .ADDRESS_BITS({address_bits}), .LABEL(\"{macro['label']}\")) u_monitor_{index} (",
            "  .clk       (clk),",
            f"  .bist_en   ({pin}A_BIST_EN),",
            f"  .bist_men  ({pin}A_BIST_MEN),",
            f"  .bist_wen  ({pin}A_BIST_WEN),",
            f"  .bist_ren  ({pin}A_BIST_REN),",
            f"  .bist_addr ({pin}A_BIST_ADDR),",
            f"  .bist_din  ({pin}A_BIST_DIN),",
            f"  .bist_bm   ({pin}A_BIST_BM),",
            f"  .dout      ({pin}A_DOUT),",
            "  .report    (report),",
            f"  .ran       (macro_ran[{index}]),",
            f"  .clean     (macro_clean[{index}])",
            ");",
            "",
        ]
    if stuck is not None:
        macro, bit = stuck
        target = found[macro]
        lines += [
            f"// read data bit {bit} of {target['label']} stuck at 0",
            f"initial force dut.{target['path']}.A_DOUT[{bit}] = 1'b0;",
            f"initial $display(\"fault: {target['label']} read bit {bit} stuck at 0\");",
            "",
        ]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inputs", choices=("final", "latest", "synthesized"), default="final")
    parser.add_argument("--build", default="build")
    parser.add_argument("--list", help="write the netlists' file list here")
    parser.add_argument("--monitors", help="write the BIST monitors' include here")
    parser.add_argument("--stuck", nargs=2, type=int, metavar=("MACRO", "BIT"),
                        help="force one read data bit of one macro to 0")
    parser.add_argument("--json", help="write the chosen netlists and macros here")
    args = parser.parse_args()

    chosen = {}
    for level in LEVELS:
        stage, path = pick(level, args.inputs, args.build)
        chosen[level] = {"stage": stage, "path": str(path)}
        note = " (final.v not built, so this is no sign-off result)" if args.inputs == "latest" and stage != "final" else ""
        print(f"netlist {level}: {path}, {stage}{note}")

    top_text = Path(chosen["xcorr_top"]["path"]).read_text()
    part_text = Path(chosen["xcorr_part"]["path"]).read_text()
    if re.search(r"^\s*module\s+xcorr_part\b", top_text, re.M):
        raise Missing(f"{chosen['xcorr_top']['path']} defines xcorr_part itself")

    if args.list:
        Path(args.list).write_text("".join(f"{chosen[level]['path']}\n" for level in LEVELS))

    found = macros(top_text, part_text)
    print(f"macros found: {len(found)}")
    if len(found) != MACROS_EXPECTED:
        raise Missing(f"{len(found)} macros in the netlists, expected {MACROS_EXPECTED}")
    if args.monitors:
        if args.stuck and not 0 <= args.stuck[0] < len(found):
            raise Missing(f"no macro {args.stuck[0]}")
        write_monitors(found, args.monitors, args.stuck)
    if args.json:
        Path(args.json).write_text(json.dumps({"netlists": chosen, "macros": found}, indent=1))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Missing, OSError) as error:
        print(f"netlists: {error}", file=sys.stderr)
        sys.exit(2)
