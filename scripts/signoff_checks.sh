#!/bin/sh
# The sign-off run and the project's own checks of the final layout. Each runs whatever the
# others gave; the summary lists each one's result, and the script fails if any failed.
# signoff's verdict OPEN (every failure on the pending list) counts as run, not as passed.
cd "$(dirname "$0")/.."
mkdir -p build
summary=build/signoff_checks.txt
: > $summary
failed=0

step() {
  name=$1
  shift
  echo "=== $name"
  if "$@" > build/check_$name.log 2>&1; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  tail -n 25 build/check_$name.log
  echo "$result $name" >> $summary
}

step signoff signoff run signoff/src_top.toml --out build/signoff/src_top
grep -E "^SIGNOFF" build/check_signoff.log >> $summary || echo "FAIL signoff printed no verdict" >> $summary
step gds-layers make check-gds-layers
step clock-tt make clock-tt
step scan-shift make scan-shift-final
step ir-spec make ir-spec
step ir-listed make ir-listed
step floorplan make check-floorplan
step slvt-share make check-vt VT_STAGE=6_final
step probes make probes

echo "=== summary"
cat $summary
[ $failed -eq 0 ]
