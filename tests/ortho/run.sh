#!/usr/bin/env bash
# Unit bench of emu_ortho against the extraction model: tests/ortho/run.sh [CASE ...]
set -euo pipefail
cd "$(dirname "$0")/../.."

kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"
# RTL_DIR and OUT_DIR let the bench run on a faulty copy of the RTL
src="${RTL_DIR:-rtl}"
out="${OUT_DIR:-build/ext/bench}"
mkdir -p "$out"

python3 tests/ortho/gen.py "$out/vectors" > "$out/vectors.log"

models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
rtl=(
  "$src/emu_ortho_pkg.sv"
  "$src/emu_sram_512x32.sv"
  "$src/emu_sram_512x64.sv"
  "$src/emu_clkgate.sv"
  "$src/emu_ortho_mul.sv"
  "$src/emu_ortho_post.sv"
  "$src/emu_ortho_dp.sv"
  "$src/emu_ortho_seq.sv"
  "$src/emu_ortho.sv"
)

# one bench for each LANES that the cases need; LANES = 8 builds in obj
lanes_of() {
  case "$1" in
    l9_*) echo 9 ;;
    l10_*) echo 10 ;;
    *) echo 8 ;;
  esac
}

objdir() {
  if [ "$1" -eq 8 ]; then echo "$out/obj"; else echo "$out/obj_l$1"; fi
}

build() {
  verilator --binary --timing --assert -j "${JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module ortho_tb -GLANES="$1" -Mdir "$(objdir "$1")" \
    "${models[@]}" "${rtl[@]}" tests/ortho/ortho_tb.sv > "$out/build_l$1.log" 2>&1 || {
    echo "ortho_tb: build with LANES = $1 failed, see $out/build_l$1.log"
    exit 1
  }
}

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(p1 p8 p16 full16 rank_qr rank_final rank_growth rank_edge edge_ok seeds_a seeds_b
         l10_p12 l10_p16 l9_p12 l9_p16)
fi

build 8
for lanes in 9 10; do
  for name in "${cases[@]}"; do
    if [ "$(lanes_of "$name")" -eq "$lanes" ]; then
      build "$lanes"
      break
    fi
  done
done

status=0
for name in "${cases[@]}"; do
  log="$out/$name.log"
  bench="$(objdir "$(lanes_of "$name")")/Vortho_tb"
  if timeout 900 "$bench" "+case=$out/vectors/$name" > "$log" 2>&1 && grep -qx "PASS" "$log"; then
    echo "ortho_tb $name: PASS, $(grep '^cycles' "$log")"
  else
    echo "ortho_tb $name: FAIL, see $log"
    status=1
  fi
done
# the same bench in Icarus, where an unknown read from the unit fails the
# comparison, on one mid-sized case
if iverilog -g2012 -DFUNCTIONAL -o "$out/fourstate.vvp" -s ortho_tb \
    "${models[@]}" "${rtl[@]}" tests/ortho/ortho_tb.sv > "$out/fourstate.build.log" 2>&1 \
  && timeout 900 vvp -n "$out/fourstate.vvp" "+case=$out/vectors/p8" > "$out/fourstate.log" 2>&1 \
  && grep -qx "PASS" "$out/fourstate.log"; then
  echo "ortho_tb p8 in Icarus: PASS"
else
  echo "ortho_tb p8 in Icarus: FAIL, see $out/fourstate.build.log and $out/fourstate.log"
  status=1
fi
exit $status
