#!/bin/sh
# Equivalence proofs of the two mutants that the bench cannot catch. Each task must end as
# expected: prove PASS, cover reached, and the run without the stimulus rule FAIL.
HERE=$(cd "$(dirname "$0")" && pwd)
OUT=$(cd "$HERE/../.." && pwd)/build/mutant_proofs
mkdir -p "$OUT"
status=0

expect() {
  proof=$1
  task=$2
  want=$3
  log="$OUT/${proof}_$task.log"
  (cd "$HERE/$proof" && sby -f -d "$OUT/${proof}_$task" "$proof.sby" "$task") > "$log" 2>&1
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
