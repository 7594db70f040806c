#!/bin/bash
# Runs every bench run of design.json with the bank checks bound into src_bank and the
# clock check bound into every clock gate.
# RTL=DIR takes the design files from another folder of the same names (a patched copy).
# SEEDS lists Verilator seeds, and RESET_INIT=random starts every variable at a random value
# (+verilator+rand+reset+2) in place of the build's unique values.
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/bank_rw}
RTL=${RTL:-$ROOT/rtl}
CELLS=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$OUT"
cd "$ROOT"

# SOURCES AND RUNS
for tool in verilator python3; do
  command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
[ -f "$CELLS" ] || { echo "FAIL: $CELLS not found"; exit 1; }
design=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"]))')
bench=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["bench"]["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
files=""
for file in $design; do
  name=$RTL/$(basename "$file")
  [ -f "$name" ] || { echo "FAIL: $name not found"; exit 1; }
  files="$files $name"
done

# BUILD
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
     --x-assign unique --x-initial unique -j 2 --top-module src_tb -Mdir "$OUT/obj" -o bench \
     sim/fakeram7_128x64.sv sim/fakeram_256x128.sv "$CELLS" $files $bench tests/bank_rw/bank_rw_check.sv \
     tests/checks/gated_clock_check.sv \
     > "$OUT/build.log" 2>&1; then
  echo "FAIL: build, see $OUT/build.log"
  exit 1
fi

# RUNS
seeds=${SEEDS:-1}
init=""
[ "${RESET_INIT:-}" = random ] && init=+verilator+rand+reset+2
failed=0
total=0
for seed in $seeds; do
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  [ "$seeds" = 1 ] || name="$name,verilator_seed=$seed"
  log="$OUT/$name.log"
  total=$((total + 1))
  set +e
  timeout 300 "$OUT/obj/bench" +verilator+seed+$seed $init $run +period_ns=$period > "$log" 2>&1
  set -e
  last=$(grep -v '^- ' "$log" | grep -v -E 'u_rw_check:|^gated clocks:' | tail -1)
  reads=$(sed -n 's/.*u_rw_check: \([0-9]*\) macro reads.*/\1/p' "$log" | paste -sd+ | bc)
  gates=$(sed -n 's/^gated clocks: \([0-9]*\) gates.*/\1/p' "$log")
  rises=$(sed -n 's/^gated clocks: .* \([0-9]*\) rises checked/\1/p' "$log")
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' "$log" && [ "${reads:-0}" -gt 0 ] &&
     [ "${gates:-0}" -gt 0 ]; then
    echo "PASS $name ($reads macro reads, $rises rises of $gates gated clocks checked)"
  else
    echo "FAIL $name: $(grep -m1 -E 'BENCH FAIL|%Error' "$log" || echo "$last")"
    failed=$((failed + 1))
  fi
done
done
echo "runs passed: $(( total - failed )), failed: $failed"
[ $failed -eq 0 ]
