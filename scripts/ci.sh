#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with the count
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

# Each step leaves its log, its exit status and its wall time in build/ci
step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" >"build/ci/$name.log" 2>&1
  echo $? >"build/ci/$name.status"
  echo $((SECONDS - start)) >"build/ci/$name.seconds"
}

# NUM_CORES, when set, limits sign-off's threads as it does the flow's
jobs=()
if [ -n "${NUM_CORES:-}" ]; then
  jobs=(-j "$NUM_CORES")
fi

steps=(model function fourstate lanes flow constraints early floorplan)
rm -f build/ci/*.status build/ci/*.seconds

# The flow's lane is the longest, so the sign-off function checks and the
# short tests run beside it, and the builds with 10 and 9 lanes in a lane
# of their own. Once global placement is done, the constraint
# checks and the early sign-off run beside the legalization and the
# floorplan check.
(
  step function signoff run signoff/emu_engine.toml "${jobs[@]}" --only lock,design,bench,coverage,mutants --out build/ci/function
  step model python3 -m pytest -q tests
  step fourstate make ci-fourstate
) &
function_lane=$!
step lanes make lanes &
lanes_lane=$!
step flow make ci-flow
step constraints make ci-constraints &
constraints_lane=$!
step early make ci-early &
early_lane=$!
step floorplan make ci-floorplan
wait $constraints_lane
wait $early_lane
wait $function_lane
wait $lanes_lane

passed=0
failed=0
failures=()
for name in "${steps[@]}"; do
  echo "== $name"
  status=$(cat "build/ci/$name.status" 2>/dev/null || echo missing)
  seconds=$(cat "build/ci/$name.seconds" 2>/dev/null || echo missing)
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    tail -n 3 "build/ci/$name.log"
    echo "-- $name: pass ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 40 "build/ci/$name.log"
    echo "-- $name: FAIL (status $status, $seconds s, log build/ci/$name.log)"
  fi
done

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed, $SECONDS s in all"
[ "$failed" -eq 0 ]
