#!/bin/sh
# The checks of make ci. The flow through placement and the checks without layout run side by
# side; each target writes build/ci_TARGET.log and one PASS or FAIL line.
cd "$(dirname "$0")/.."
mkdir -p build
results=build/ci_results.txt
: > $results

run() {
  target=$1
  start=$(date +%s)
  if make $target > build/ci_$target.log 2>&1; then
    result=PASS
  else
    result=FAIL
  fi
  echo "$result make $target ($(( $(date +%s) - start )) s)" >> $results
}

# CHECKS WITHOUT LAYOUT
(
  for target in model-test bench probes unit rand-reset; do
    run $target
  done
) &
checks=$!

# FLOW THROUGH PLACEMENT
(
  run place
  run check-floorplan
  run check-vt
  run scan-shift &
  run early
  wait
) &
flow=$!

wait $checks $flow

for target in model-test bench probes unit rand-reset place check-floorplan check-vt scan-shift early; do
  line=$(grep " make $target " $results)
  if [ -z "$line" ]; then
    echo "FAIL make $target (no result)"
    echo "FAIL make $target (no result)" >> $results
    continue
  fi
  echo "$line"
  case "$line" in
    FAIL*) tail -n 40 build/ci_$target.log ;;
  esac
  grep -E "^(PASS|FAIL|ERROR|OPEN) |^SIGNOFF|^LATENCY|^RESET_X|runs passed|passed, [0-9]+ failed|^FAIL:|utilization at|^die:|SLVT share|^order:|^SCAN|GDS LAYER" build/ci_$target.log | head -40
done

passed=$(grep -c "^PASS" $results)
failed=$(grep -c "^FAIL" $results)
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 10 ]
