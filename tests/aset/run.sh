#!/usr/bin/env bash
# Build the active-set unit bench and run it against the bit-exact model: tests/aset/run.sh [RUN ...]
set -euo pipefail
cd "$(dirname "$0")/../.."

kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
src="${RTL_DIR:-rtl}"
out="${OUT_DIR:-build/unm/aset}"
mkdir -p "$out"

# run name, vector options, bench plusargs
declare -A vectors=(
  [loaded]="--case loaded"
  [workload]="--case workload"
  [p16]="--case p16"
  [p11]="--case p11"
  [p1]="--case p1"
  [large]="--case large"
  [random16]="--case p16 --random 120 --spread 0.08 --seed 3"
  [random8]="--case loaded --random 200 --spread 0.25 --seed 4"
  [restart]="--case p11"
  [sum11]="--case sum11"
  [sum14]="--case sum14"
  [sum9]="--case sum9"
  [sum10]="--case sum10"
  [random11]="--case sum11 --random 150 --spread 0.3 --seed 10"
  [stress]="--case stress"
  [bright]="--case host:2:59 --bright 80 --scale 1 16 --seed 21"
  [bright8]="--case workload --bright 60 --seed 22"
  [edges]="--case p16 --edges 60 --seed 31"
)
declare -A plusargs=(
  [loaded]="+ready=100"
  [workload]="+ready=100"
  [p16]="+isolated=1"
  [p11]="+ready=60 +gap=2 +seed=5"
  [p1]="+ready=100"
  [large]="+ready=30 +seed=6"
  [random16]="+ready=80 +seed=7"
  [random8]="+ready=50 +gap=1 +seed=8"
  [restart]="+second=$out/loaded +ready=90 +seed=9"
  [sum11]="+ready=100"
  [sum14]="+isolated=1"
  [sum9]="+ready=60 +gap=1 +seed=13"
  [sum10]="+ready=40 +seed=14"
  [random11]="+ready=70 +seed=15"
  [stress]="+ready=100"
  [bright]="+second=$out/bright8 +ready=80 +seed=16"
  [edges]="+ready=90 +gap=1 +seed=17"
)

# runs whose second start takes another run's vectors
declare -A second=(
  [restart]=loaded
  [bright]=bright8
)
order=(loaded workload p16 p11 p1 large random16 random8 restart sum11 sum14 sum9 sum10 random11 stress bright edges mac pivot)

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=("${order[@]}")
fi

verilator --binary --timing --assert -j "${JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --timescale 1ns/1ps --top-module aset_tb -Mdir "$out/obj" -o aset_tb \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$src/emu_clkgate.sv" "$src"/emu_aset_*.sv "$src/emu_aset.sv" tests/aset/aset_tb.sv > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

failed=0
passed=0
for run in "${runs[@]}"; do
  # the multiply-accumulate unit and the sign scan alone, on random inputs against a reference
  if [ "$run" = mac ] || [ "$run" = pivot ]; then
    tag="${run^^}"
    verilator --binary --timing --assert -j "${JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style \
      --timescale 1ns/1ps --top-module "${run}_tb" -Mdir "$out/${run}_obj" -o "${run}_tb" \
      "$src/emu_aset_$run.sv" "tests/aset/${run}_tb.sv" > "$out/${run}_build.log" 2>&1 \
      || { tail -30 "$out/${run}_build.log"; exit 1; }
    "$out/${run}_obj/${run}_tb" > "$out/$run.log" 2>&1 || true
    if grep -q "^$tag PASS" "$out/$run.log"; then
      passed=$((passed + 1))
      echo "pass $run: $(grep "^$tag PASS" "$out/$run.log")"
    else
      failed=$((failed + 1))
      echo "FAIL $run"
      grep -m 5 "$tag FAIL" "$out/$run.log" || tail -5 "$out/$run.log"
    fi
    continue
  fi
  if [ -n "${second[$run]:-}" ]; then
    python3 tests/aset/vectors.py ${vectors[${second[$run]}]} --out "$out/${second[$run]}" > /dev/null
  fi
  python3 tests/aset/vectors.py ${vectors[$run]} --out "$out/$run" > "$out/$run.vectors.log"
  "$out/obj/aset_tb" +dir="$out/$run" ${plusargs[$run]} > "$out/$run.log" 2>&1 || true
  if grep -q "^BENCH PASS" "$out/$run.log" && ! grep -q "BENCH FAIL" "$out/$run.log"; then
    passed=$((passed + 1))
    echo "pass $run: $(cat "$out/$run.vectors.log") $(grep FIGURE "$out/$run.log" || true)"
  else
    failed=$((failed + 1))
    echo "FAIL $run: $(cat "$out/$run.vectors.log")"
    grep -m 5 "BENCH FAIL" "$out/$run.log" || tail -5 "$out/$run.log"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
