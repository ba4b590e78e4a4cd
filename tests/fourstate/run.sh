#!/usr/bin/env bash
# Four-state simulation of the RTL in Icarus: tests/fourstate/run.sh [bad]
# With "bad" it runs on a copy whose scan_phase register has no reset and must fail.
set -euo pipefail
cd "$(dirname "$0")/../.."

kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
out=build/dft/fourstate
src=rtl
mkdir -p "$out"

if [ "${1:-}" = bad ]; then
  out=build/dft/fourstate_bad
  src=$out/rtl
  rm -rf "$src"
  mkdir -p "$src"
  cp rtl/*.sv "$src/"
  sed -i "s/scan_phase <= 1'b0;/scan_phase <= scan_phase;/" "$src/emu_clkrst.sv"
  if cmp -s rtl/emu_clkrst.sv "$src/emu_clkrst.sv"; then
    echo "fourstate: FAIL: the bad copy could not be made (emu_clkrst has no scan_phase reset to remove)"
    exit 1
  fi
fi

models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
for file in "${models[@]}"; do
  [ -f "$file" ] || { echo "fourstate: FAIL: missing $file"; exit 1; }
done

# the design's own file list, in its order
mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
[ "${#rtl[@]}" -gt 0 ] || { echo "fourstate: FAIL: no RTL files in design.json"; exit 1; }
rtl=("${rtl[@]/#rtl\//$src/}")

mkdir -p "$out"
if ! iverilog -g2012 -DFUNCTIONAL -o "$out/fourstate.vvp" -s fourstate_tb \
    "${rtl[@]}" tests/fourstate/fourstate_tb.sv "${models[@]}" > "$out/compile.log" 2>&1; then
  # Icarus lists every partly supported construct; show the rest
  grep -v -e "constant selects in always_" -e "ifnone with an edge-sensitive path" "$out/compile.log" | head -20 || true
  echo "fourstate: FAIL: the RTL does not compile in Icarus (log $out/compile.log)"
  exit 1
fi
vvp -n "$out/fourstate.vvp" > "$out/sim.log"
tail -n 12 "$out/sim.log"

if [ "${1:-}" = bad ]; then
  if grep -q "^fourstate: FAIL: [0-9]* unknown" "$out/sim.log"; then
    echo "fourstate: PASS: the copy without the scan_phase reset fails as it must"
    exit 0
  fi
  echo "fourstate: FAIL: the copy without the scan_phase reset was not caught"
  exit 1
fi
grep -q "^fourstate: PASS" "$out/sim.log"
