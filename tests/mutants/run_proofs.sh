#!/bin/sh
# Equivalence proofs of the two mutants that the bench cannot catch. Each task must end as
# expected: prove PASS, cover reached, and the run without the stimulus rule FAIL.
HERE=$(cd "$(dirname "$0")" && pwd)
OUT=$(cd "$HERE/../.." && pwd)/build/mutant_proofs
ROOT=$(cd "$HERE/../.." && pwd)
mkdir -p "$OUT"
status=0

# SOURCES
# Each proof runs from a copy under OUT. The sync proof's src_cdc_mut is src_cdc with the mutated
# synchronizer in place of the core reset's, made here from the RTL.
for proof in spill sync; do
  rm -rf "$OUT/src_$proof"
  cp -r "$HERE/$proof" "$OUT/src_$proof"
  sed -i "s|\.\./\.\./\.\./rtl/|$ROOT/rtl/|" "$OUT/src_$proof/$proof.sby"
done
sed -e 's/^module src_cdc$/module src_cdc_mut/' \
    -e 's/^  src_sync u_core_reset_sync (/  src_sync_mut u_core_reset_sync (/' \
    "$ROOT/rtl/src_cdc.sv" > "$OUT/src_sync/src_cdc_mut.sv"
if ! grep -q "^  src_sync_mut u_core_reset_sync (" "$OUT/src_sync/src_cdc_mut.sv"; then
  echo "FAIL sync: src_cdc_mut.sv was not made from rtl/src_cdc.sv"
  exit 1
fi

expect() {
  proof=$1
  task=$2
  want=$3
  log="$OUT/${proof}_$task.log"
  (cd "$OUT/src_$proof" && sby -f -d "$OUT/${proof}_$task" "$proof.sby" "$task") > "$log" 2>&1
  got=$(grep -o "DONE ([A-Z]*" "$log" | tail -n 1 | sed 's/DONE (//')
  if [ "$got" = "$want" ]; then
    echo "PASS $proof $task: $got"
  else
    echo "FAIL $proof $task: ${got:-no result}, expected $want"
    status=1
  fi
}

expect spill prove PASS
expect spill cover PASS
expect spill every_edge FAIL
expect sync prove PASS
expect sync cover PASS
expect sync short_reset FAIL
exit $status
