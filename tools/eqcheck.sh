#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: tools/eqcheck.sh xcorr_part|xcorr_top [NETLIST]}
netlist=${2:-build/$level/synth.v}
stages=$(dirname "$netlist")/synth_stages
[ -d "$stages" ] || stages=build/$level/synth_stages
[ -f "$netlist" ] || { echo "eqcheck: no netlist $netlist" >&2; exit 1; }
[ -d "$stages" ] || { echo "eqcheck: no synthesis stages in $stages" >&2; exit 1; }

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
corner=slow_1p08V_125C
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib")
for size in 512x16 512x32 512x64; do
  libs+=("$kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$corner.lib")
done
boxes=()
[ "$level" = xcorr_top ] && boxes=(--blackbox xcorr_part)

# The checker refuses links and inputs in its own folder, so it runs in the
# real path of the build folder with its inputs one level down.
work=$(realpath -m "build/$level")/eqcheck/$(basename "$netlist" .v)
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# reference, without the scan outputs that the layout flow connects
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "designs/$level.json")
gatesyn ref --top "$level" "${lib_args[@]}" "${boxes[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $sources

# netlist copy, scan outputs made inner wires
python3 - "$netlist" "$work/in/net.v" "$level" <<'EOF'
import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()
head = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
ports = [port.strip() for port in head.group(1).split(",")]
ports = [port for port in ports if port != "scan_out"]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text, count = re.subn(r"^(\s*)output(\s+\[7:0\]\s+scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit("eqcheck: no scan_out output in " + source)
open(target, "w").write(text)
EOF

# An x in the reference (a read past the end of a vector, an undriven net)
# left synthesis a free choice, so there the check must accept any value. The
# places are listed, and the verdict names the relaxed key.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "eqcheck: golden_x is dont_care for these findings of the reference:"
  grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings" | head -20
fi

lib_list=$(printf "'%s', " "${libs[@]}")
# The scan lockup latches have no partner in the RTL, and the checker counts
# each as a pulse on a clock that the golden lacks. With scan_en held they load
# only scan inputs that nothing reads, so the pulse rule is off, and the pass
# line says that glitches on clocks and resets are not looked for.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
threads: 4
budget_wall_s: 600
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
eqcheck --config job.yaml
