#!/usr/bin/env bash
# Top-level testbench on the engine built with more lanes: tests/lanes/run.sh [LANES ...] (default 10 9)
set -uo pipefail
cd "$(dirname "$0")/../.."

kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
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
  [ -f "$file" ] || { echo "lanes: FAIL: missing $file"; exit 1; }
done
command -v verilator > /dev/null || { echo "lanes: FAIL: no verilator"; exit 1; }

# the design's and the bench's file lists, in their order
mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
mapfile -t bench < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['files']))")
[ "${#rtl[@]}" -gt 1 ] && [ "${#bench[@]}" -gt 1 ] || { echo "lanes: FAIL: no file lists in design.json"; exit 1; }

counts=("$@")
[ ${#counts[@]} -gt 0 ] || counts=(10 9)
failed=0

# The builds run side by side, since each takes minutes of C++ compilation
build() {
  local lanes=$1 out=build/lanes/$1
  rm -rf "$out"
  mkdir -p "$out"

  # EMU_TB_LANES hands the bench's LANES down to the design
  verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -DFUNCTIONAL -DEMU_TB_LANES -GLANES="$lanes" --top-module emu_engine_tb \
    --output-split 20000 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
    -Mdir "$out/obj" -o bench \
    "${models[@]}" "${rtl[@]}" "${bench[@]}" > "$out/build.log" 2>&1
}

pids=()
for lanes in "${counts[@]}"; do
  build "$lanes" &
  pids+=($!)
done

for index in "${!counts[@]}"; do
  lanes=${counts[$index]}
  out=build/lanes/$lanes
  if ! wait "${pids[$index]}"; then
    tail -n 20 "$out/build.log"
    echo "lanes $lanes: FAIL: the bench does not build (log $out/build.log)"
    failed=1
    continue
  fi

  "$out/obj/bench" +test=lanes +period_ns=8.47 > "$out/sim.log" 2>&1
  code=$?
  grep -E "^(ERROR|NOTE case)" "$out/sim.log" | head -n 24
  # Verilator's own report lines begin with "- "
  last=$(grep -v "^- " "$out/sim.log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/sim.log"; then
    echo "lanes $lanes: PASS"
  else
    tail -n 3 "$out/sim.log"
    echo "lanes $lanes: FAIL (exit $code, log $out/sim.log)"
    failed=1
  fi
done
exit $failed
