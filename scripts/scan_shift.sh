#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan shift simulation of a netlist in Icarus
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

selftest=0
if [ "${1:-}" = "--selftest" ]; then
  selftest=1
  shift
fi
if [ $# -ne 4 ]; then
  echo "usage: $0 [--selftest] NETLIST SDF CHAINS OUT_DIR" >&2
  exit 2
fi
netlist=$1
sdf=$2
chains=$3
out=$4
mkdir -p "$out"

for f in "$netlist" "$sdf" "$chains"; do
  [ -s "$f" ] || { echo "scan shift: missing or empty $f" >&2; exit 1; }
done
for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || { echo "scan shift: $tool not found" >&2; exit 1; }
done

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
        "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

# Chain lengths as plusargs
mapfile -t lengths < <(awk '$1 == "chain" { print "+length" $2 "=" $6 }' "$chains")
if [ "${#lengths[@]}" -eq 0 ]; then
  echo "scan shift: no chain in $chains" >&2
  exit 1
fi

# Six chains, balanced to within one flop; the simulation then shows that each has its stated length
read -r count shortest longest < <(awk '$1 == "chain" { n++; if (min == "" || $6 < min) min = $6; if ($6 > max) max = $6 }
                                        END { print n, min, max }' "$chains")
if [ "$count" -ne 6 ] || [ $((longest - shortest)) -gt 1 ]; then
  echo "SCAN FAIL: $count chains of $shortest to $longest flops (six, within one flop, expected)"
  exit 1
fi
echo "chains: $count of $shortest to $longest flops"

# With --selftest, a cut chain: the scan input of the middle cell of chain 2 tied low. The run then
# passes only when the simulation catches it.
if [ "$selftest" -eq 1 ]; then
  victim=$(awk '$1 == "chain" { k = $2; n = $6; i = 0; next }
                k == 2 && $1 != "lockup" { i++; if (i == int(n / 2)) { print $1; exit } }' "$chains")
  python3 - "$netlist" "$out/cut.v" "$victim" <<'EOF'
import re
import sys

source, target, victim = sys.argv[1], sys.argv[2], sys.argv[3].replace("\\", "")
text = open(source).read()
start = text.find("\\" + victim + " ")
if start < 0:
    start = text.find(" " + victim + " ")
if start < 0:
    sys.exit(f"scan shift: {victim} not found in {source}")
end = text.index(";", start)
cell, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", text[start:end], count=1)
if count != 1:
    sys.exit(f"scan shift: {victim} has no SCD pin")
open(target, "w").write(text[:start] + cell + text[end:])
print(f"cut chain 2 at {victim}")
EOF
  netlist=$out/cut.v
fi

# Plain names for the simulator: Icarus reads neither escaped names in an SDF, nor its interconnect
# delays, nor conditions on paths, nor bus pins, so both files get the same simple names and the SDF
# keeps the unconditional delays of the standard cells only.
python3 - "$netlist" "$sdf" "$out/plain.v" "$out/cells.sdf" <<'PYTHON'
import re
import sys

netlist, sdf, plain_netlist, plain_sdf = sys.argv[1:5]
text = open(netlist).read()
names = {}
taken = set(re.findall(r"\b[A-Za-z_][A-Za-z0-9_$]*\b", text))
for escaped in sorted(set(re.findall(r"\\(\S+)", text))):
    plain = re.sub(r"[^A-Za-z0-9_]", "_", escaped)
    while plain in taken:
        plain += "_"
    taken.add(plain)
    names[escaped] = plain
open(plain_netlist, "w").write(re.sub(r"\\(\S+)", lambda m: names[m.group(1)], text))

lines = []
skip = False
for line in open(sdf):
    if skip or line.lstrip().startswith(("(INTERCONNECT ", "(VOLTAGE ", "(PROCESS ", "(TEMPERATURE ")):
        skip = False
        continue
    if line.lstrip().startswith("(COND "):
        skip = True
        continue
    if "[" in line and not line.lstrip().startswith("(INSTANCE "):
        continue
    match = re.match(r"(\s*\(INSTANCE )(.+)\)\s*$", line)
    if match:
        name = match.group(2).replace("\\", "")
        line = f"{match.group(1)}{names.get(name, name)})\n"
    lines.append(line)
text = re.sub(r"\(TIMINGCHECK.*?\n  \)\n", "", "".join(lines), flags=re.DOTALL)
text = re.sub(r"\(DELAY\s*\(ABSOLUTE\s*\)\s*\)", "", text)
text = re.sub(r"\(CELL\s*\(CELLTYPE \"[^\"]*\"\)\s*\(INSTANCE[^)]*\)\s*\)", "", text)
open(plain_sdf, "w").write(text)
PYTHON
netlist=$out/plain.v

# Compile and run
iverilog -g2012 -gspecify -o "$out/shift.vvp" -s scan_shift_tb tb/scan_shift_tb.sv "$netlist" "${models[@]}" \
  > "$out/compile.log" 2>&1 || { tail -n 20 "$out/compile.log"; echo "scan shift: compile failed" >&2; exit 1; }
vvp -n "$out/shift.vvp" +sdf="$out/cells.sdf" "${lengths[@]}" > "$out/sim.log" 2>&1 || true
grep -E '^(chain|SCAN)' "$out/sim.log" || true

if [ "$selftest" -eq 0 ]; then
  grep -q '^SCAN PASS$' "$out/sim.log" || { echo "scan shift: FAIL, see $out/sim.log" >&2; exit 1; }
else
  if grep -q '^SCAN FAIL' "$out/sim.log" && grep -q '^SCAN MISMATCH chain 2 ' "$out/sim.log" \
     && ! grep -q '^SCAN MISMATCH chain [013-9] ' "$out/sim.log"; then
    echo "scan shift fails on the cut chain, and on it alone: good"
  else
    echo "scan shift did not catch the cut chain" >&2
    exit 1
  fi
fi
