#!/usr/bin/env bash
# Runs the static IR-drop check scripts/ir_spec_power.tcl from the repository root and exits
# with 0 only when it ends with "IR PASS". It exits with 1 when OpenROAD is missing, when the
# check fails, or when the check does not run to its end.
# The environment variables of scripts/ir_spec_power.tcl pass through (IR_ODB, IR_POWER_FILE,
# IR_CONFIG, IR_OUT_DIR, IR_THREADS, IR_MACRO_SCALE). Without IR_OUT_DIR, the source and
# voltage files go to a temporary directory that is removed at the end.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

if ! command -v openroad > /dev/null; then
  echo "IR_ERROR openroad not found"
  echo "IR FAIL"
  exit 1
fi

if [ -z "${IR_OUT_DIR:-}" ]; then
  IR_OUT_DIR=$(mktemp -d) || exit 1
  trap 'rm -rf "$IR_OUT_DIR"' EXIT
fi
mkdir -p "$IR_OUT_DIR" || exit 1
export IR_OUT_DIR
log="$IR_OUT_DIR/ir_spec_power.log"

openroad -no_init -threads "${IR_THREADS:-4}" -exit scripts/ir_spec_power.tcl 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# The last verdict line decides; a run that stops early has none.
verdict=$(grep -E '^IR (PASS|FAIL)$' "$log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$verdict" != "IR PASS" ]; then
  exit 1
fi
exit 0
