#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CELL = "sg13g2_decap_8"
CORNERS = (("slow", "mos_ss", 125), ("typical", "mos_tt", 25), ("fast", "mos_ff", -40))
SUPPLIES = (1.08, 1.2)
FREQUENCY = 117.5e6
EPSILON_0 = 8.8542e-12

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
KIT = PDK_ROOT / "ihp-sg13g2"
NETLIST = KIT / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
CELL_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
MODELS = KIT / "libs.tech/ngspice/models/sg13g2_moslv_parm.lib"
SPICEINIT = KIT / "libs.tech/ngspice/.spiceinit"


def si(text):
    scale = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3}
    number = re.match(r"[-+0-9.eE]+", text)[0]
    return float(number) * scale.get(text[len(number):len(number) + 1], 1.0)


def gate_area():
    body = re.search(rf"^\.subckt {CELL} .*?^\.ends", NETLIST.read_text(), re.M | re.S | re.I)
    devices = []
    for line in body[0].splitlines()[1:-1]:
        fields = dict(re.findall(r"(\w+)=(\S+)", line))
        model = line.split()[5]
        area = si(fields["w"]) * si(fields["l"]) * int(fields.get("m", 1)) * 1e12
        devices.append((model, fields["w"], fields["l"], fields.get("ng", "1"), area))
    return devices


def cell_area():
    text = CELL_LEF.read_text()
    size = re.search(rf"MACRO {CELL}\b.*?SIZE (\S+) BY (\S+) ;", text, re.S)
    return float(size[1]), float(size[2])


def oxide_capacitance():
    text = MODELS.read_text()
    values = {}
    for kind in ("nmos", "pmos"):
        block = re.search(rf"^\.model sg13g2_lv_{kind}_psp .*?(?=^\.model)", text, re.M | re.S)[0]
        thickness = float(re.search(r"\btoxo\s*=\s*'?([0-9.eE+-]+)", block)[1])
        permittivity = float(re.search(r"\bepsroxo\s*=\s*([0-9.eE+-]+)", block)[1])
        values[kind] = (thickness, EPSILON_0 * permittivity / thickness * 1e3)
    return values


def measure(folder, corner, library, temperature, supply):
    deck = folder / f"{CELL}_{corner}_{supply:.2f}.cir"
    deck.write_text(f"""{CELL} from VDD to VSS, {corner} corner, {supply} V
.lib cornerMOSlv.lib {library}
.include sg13g2_stdcell.spice
.temp {temperature}
vsupply vdd 0 dc {supply} ac 1
xcell vdd 0 {CELL}
.control
ac lin 1 {FREQUENCY} {FREQUENCY}
let capacitance = -imag(i(vsupply)) / (2 * pi * {FREQUENCY})
echo "capacitance_f $&capacitance"
op
echo "leakage_a $&i(vsupply)"
.endc
.end
""")
    environment = dict(os.environ, PDK_ROOT=str(PDK_ROOT), PDK="ihp-sg13g2")
    result = subprocess.run(["ngspice", "-b", deck.name], cwd=folder, env=environment,
                            capture_output=True, text=True)
    (folder / f"{deck.stem}.log").write_text(result.stdout + result.stderr)
    figures = dict(re.findall(r"^(capacitance_f|leakage_a) (\S+)", result.stdout, re.M))
    if result.returncode != 0 or len(figures) != 2:
        sys.exit(f"decap_capacitance: ngspice failed on {deck}, see {deck.stem}.log")
    return float(figures["capacitance_f"]) * 1e15, abs(float(figures["leakage_a"])) * 1e9


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=Path("build/decap"))
    args = parser.parse_args()

    # ngspice finds the models through the kit's .spiceinit beside the deck
    args.out.mkdir(parents=True, exist_ok=True)
    shutil.copy(SPICEINIT, args.out / ".spiceinit")

    devices = gate_area()
    gate = sum(device[-1] for device in devices)
    width, height = cell_area()
    for model, w, l, fingers, area in devices:
        print(f"device {model} w={w} l={l} ng={fingers}: {area:.3f} um2 of gate")
    for kind, (thickness, capacitance) in oxide_capacitance().items():
        print(f"oxide {kind}: toxo {thickness * 1e9:.4f} nm, {capacitance:.2f} fF/um2")
    print(f"FIGURE gate_um2 {gate:.3f}")
    print(f"FIGURE cell_um2 {width * height:.4f} ({width} x {height} um)")

    print(f"{'corner':8} {'supply V':>8} {'fF':>8} {'fF/um2 cell':>12} {'fF/um2 gate':>12} {'leakage nA':>11}")
    for corner, library, temperature in CORNERS:
        for supply in SUPPLIES:
            capacitance, leakage = measure(args.out, corner, library, temperature, supply)
            print(f"{corner:8} {supply:8.2f} {capacitance:8.2f} {capacitance / (width * height):12.3f}"
                  f" {capacitance / gate:12.2f} {leakage:11.3f}")
            print(f"FIGURE capacitance_ff_{corner}_{supply:.2f} {capacitance:.3f}")


if __name__ == "__main__":
    main()
