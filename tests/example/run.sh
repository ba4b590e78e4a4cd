#!/usr/bin/env bash
# Cycle record of the worked example: tests/example/run.sh [CASE [PIXEL]]
# Scene pixel PIXEL of CASE must take one active-set step and the pixel after it none.
set -euo pipefail
cd "$(dirname "$0")/../.."

case_name="${1:-loaded}"
pixel="${2:-0}"
kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
out=build/example
mkdir -p "$out"

steps="tests/cases/$case_name/steps.hex"
[ -f "$steps" ] || { echo "example: FAIL: no $steps"; exit 1; }
first=$(sed -n "$((pixel + 1))p" "$steps")
second=$(sed -n "$((pixel + 2))p" "$steps")
if [ "$((16#${first:-0}))" -ne 1 ] || [ -z "$second" ] || [ "$((16#$second))" -ne 0 ]; then
  echo "example: FAIL: pixels $pixel and $((pixel + 1)) of $case_name take ${first:-none} and ${second:-none} steps, not 1 and 0"
  exit 1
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
  [ -f "$file" ] || { echo "example: FAIL: missing $file"; exit 1; }
done

# the design's and the bench's own file lists, in their order
mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
mapfile -t bench < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['files']))")
[ "${#rtl[@]}" -gt 0 ] && [ "${#bench[@]}" -gt 0 ] || { echo "example: FAIL: no file lists in design.json"; exit 1; }

# The bench's largest generated file takes over half an hour to compile when optimized, so
# the C++ is built at -O0.
if ! verilator --binary --timing -j 2 --threads 1 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
    -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps --top-module emu_engine_tb \
    -Mdir "$out/obj" "${models[@]}" "${rtl[@]}" "${bench[@]}" tests/example/example_monitor.sv \
    > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "example: FAIL: the bench does not build (log $out/build.log)"
  exit 1
fi

log="$out/$case_name.log"
timeout 600 "$out/obj/Vemu_engine_tb" "+test=$case_name" "+example_pixel=$pixel" +period_ns=8.47 > "$log" 2>&1 || true
grep "^EXAMPLE" "$log" || true
grep "^BENCH" "$log" || true

if ! grep -q "^EXAMPLE unit idle" "$log"; then
  echo "example: FAIL: the monitor printed no record (log $log)"
  exit 1
fi
if ! grep -q "^EXAMPLE pixel n decisions that start a step: [0-9]*$" "$log" \
    || ! grep -q "^EXAMPLE pixel n+1 decisions that start a step: none$" "$log"; then
  echo "example: FAIL: pixel n did not take exactly one step and pixel n+1 none (log $log)"
  exit 1
fi
if ! grep -qx "BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
  echo "example: FAIL: the bench run did not pass (log $log)"
  exit 1
fi
echo "example: PASS"
