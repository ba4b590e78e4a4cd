#!/usr/bin/env bash
# The unit bench must fail on faulty copies of the RTL: tests/ortho/negative.sh
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/ext/negative
faults=(
  "emu_ortho_seq.sv|op.shift = 6'd30;|op.shift = 6'd31;|Newton-Raphson step halves y twice"
  "emu_ortho_pkg.sv|5'd11: seed = 8'd214;|5'd11: seed = 8'd215;|one seed table entry off by one"
  "emu_ortho_post.sv|round_bit = round_d \&\& shifted\[0\];|round_bit = 1'b0;|rounding lost"
  "emu_ortho_seq.sv|7'd34 +|7'd33 +|rank limit one bit low"
  "emu_ortho_dp.sv|tracked <= (track_mode == TRACK_OUT_MIN) ? 6'd63 : 6'd0;|tracked <= 6'd0;|minimum tracker starts at zero"
  "emu_ortho_seq.sv|assign row_bank = row_upper ? rr - 4'(LANES) : rr;|assign row_bank = {1'b0, rr[2:0]};|pseudo-inverse rows in the banks of 8 lanes|l10_p12 l9_p16"
)

status=0
for fault in "${faults[@]}"; do
  IFS='|' read -r file from to what cases <<< "$fault"
  cases="${cases:-p8 rank_qr rank_final rank_edge seeds_a seeds_b}"
  rm -rf "$out/rtl"
  mkdir -p "$out/rtl"
  cp rtl/*.sv "$out/rtl/"
  sed -i "s/$from/$to/" "$out/rtl/$file"
  if cmp -s "rtl/$file" "$out/rtl/$file"; then
    echo "fault not applied: $what"
    status=1
    continue
  fi
  if RTL_DIR="$out/rtl" OUT_DIR="$out/bench" tests/ortho/run.sh $cases > "$out/run.log" 2>&1; then
    echo "not caught: $what"
    status=1
  else
    echo "caught: $what ($(grep -c ': FAIL' "$out/run.log") of $(( $(wc -w <<< "$cases") + 1 )) runs fail, Icarus's run of p8 counted)"
  fi
done
# a window access while a command runs must trip the unit's assertion
if OUT_DIR="$out/bench" tests/ortho/run.sh p1 > "$out/run.log" 2>&1 \
  && ! timeout 300 "$out/bench/obj/Vortho_tb" "+case=$out/bench/vectors/p1" +window_while_busy \
    > "$out/window.log" 2>&1; then
  echo "caught: window access while busy"
else
  echo "not caught: window access while busy"
  status=1
fi
exit $status
