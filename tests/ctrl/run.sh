#!/bin/sh
# Unit benches of the control units (Icarus). Every listed test must pass; the
# short_core_reset run holds the core reset below its minimum and must fail.
set -u
cd "$(dirname "$0")/../.."
OUT=build/ctl/tests
mkdir -p "$OUT"
CELLS="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
for file in "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v"; do
  [ -f "$file" ] || { echo "missing $file"; exit 1; }
done

# ctrl_tb uses the RTL synchronizer; ctrl_tb_meta puts in one whose first
# stage takes a changing input one edge late at random
build() {
  name=$1
  sync=$2
  iverilog -g2012 -o "$OUT/$name.vvp" -s ctrl_tb \
    rtl/emu_ctrl_pkg.sv "$sync" rtl/emu_clkgate.sv rtl/emu_clkmux.sv \
    rtl/emu_clkrst.sv rtl/emu_apb.sv rtl/emu_ctrl_link.sv rtl/emu_ctrl.sv \
    tests/ctrl/ctrl_core_model.sv tests/ctrl/ctrl_tb.sv \
    "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" > "$OUT/$name.compile.log" 2>&1 \
    || { cat "$OUT/$name.compile.log"; echo "compile of $name failed"; exit 1; }
}

build ctrl_tb rtl/emu_sync2.sv
build ctrl_tb_meta tests/ctrl/ctrl_sync2_random.sv

status=0
run() {
  name=$1
  expect=$2
  shift 2
  bench=ctrl_tb
  case $name in
    *_meta*) bench=ctrl_tb_meta ;;
  esac
  vvp -n "$OUT/$bench.vvp" "$@" > "$OUT/$name.log" 2>&1
  if grep -q "^PASS " "$OUT/$name.log" && ! grep -q "^FAIL" "$OUT/$name.log"; then
    result=pass
  else
    result=fail
  fi
  if [ "$result" = "$expect" ]; then
    echo "ok    $name ($result, as expected)"
  else
    echo "WRONG $name ($result, expected $expect)"
    tail -20 "$OUT/$name.log"
    status=1
  fi
}

for seed in 1 2 3; do
  run regs_$seed pass +test=regs +seed=$seed
done
run refuse pass +test=refuse
run extract pass +test=extract
run errors pass +test=errors
run window pass +test=window
for seed in 1 2 3; do
  run core_reset_$seed pass +test=core_reset +seed=$seed
  run apb_reset_$seed pass +test=apb_reset +seed=$seed
  run both_resets_$seed pass +test=both_resets +seed=$seed
done
for seed in 4 5 6; do
  run core_reset_meta_$seed pass +test=core_reset +seed=$seed +metastable
  run apb_reset_meta_$seed pass +test=apb_reset +seed=$seed +metastable
  run both_resets_meta_$seed pass +test=both_resets +seed=$seed
done
for seed in 9 10; do
  run run_end_$seed pass +test=run_end +seed=$seed
done
for seed in 11 12; do
  run run_end_meta_$seed pass +test=run_end +seed=$seed
done
run window_meta pass +test=window +seed=7
run extract_meta pass +test=extract +seed=8
run scan pass +test=scan
run short_core_reset fail +test=core_reset +reset_ns=20 +seed=1

exit $status
