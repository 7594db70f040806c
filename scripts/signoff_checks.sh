#!/bin/sh
# The sign-off run and the project's own checks of the final layout of flow variant base. Each
# runs whatever the others gave; the summary lists each one's result, and the script fails if any
# failed. signoff's verdict OPEN (every failure on the pending list) counts as run, not as passed.
cd "$(dirname "$0")/.."
variant=${1:-base}
case $variant in
  base) name=src_top; design=design.json; placed=3_place; used= ;;
  *) echo "signoff_checks: unknown variant $variant"; exit 2 ;;
esac
mkdir -p build
summary=build/signoff_checks_$variant.txt
: > $summary
failed=0

step() {
  step_name=$1
  shift
  log=build/check_${variant}_$step_name.log
  echo "=== $variant $step_name"
  if "$@" > $log 2>&1; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  tail -n 25 $log
  echo "$result $step_name" >> $summary
}

# The bench is made again from the committed patch, so that sign-off and the probes read exactly
# what the repository holds.
step bench-src make bench-src

step signoff signoff run signoff/$name.toml --out build/signoff/$name
grep -E "^SIGNOFF" build/check_${variant}_signoff.log >> $summary || echo "FAIL signoff printed no verdict" >> $summary
step gds-layers make check-gds-layers VARIANT=$variant
step clock-tt make clock-tt VARIANT=$variant
step scan-shift make scan-shift-final VARIANT=$variant SPARE_USED=$used
step spares make check-spares VARIANT=$variant SPARE_OUT=build/spares_$variant SPARE_USED=$used
step ir-spec env IR_ODB=build/orfs/results/asap7/src_top/$variant/6_final.odb \
  IR_POWER_FILE=build/signoff/$name/power/instances.tsv IR_CONFIG=signoff/$name.toml \
  make ir-spec IR_SPEC_DIR=build/ir_spec_$variant
step ir-listed env IR_ODB=build/orfs/results/asap7/src_top/$variant/6_final.odb \
  IR_POWER_FILE=build/signoff/$name/power/instances.tsv IR_CONFIG=signoff/$name.toml \
  make ir-listed IR_LISTED_DIR=build/ir_listed_$variant
step floorplan make check-floorplan VARIANT=$variant PLACED_STAGE=$placed
step slvt-share make check-vt VT_STAGE=6_final VARIANT=$variant
step probes make probes DESIGN_JSON=$design PROBE_OUT=build/probes_$variant

echo "=== $variant summary"
cat $summary
[ $failed -eq 0 ]
