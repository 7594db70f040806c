#!/bin/sh
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../.." && pwd)
OUT=$ROOT/build/mutant_proofs
mkdir -p "$OUT"
status=0

for tool in sby yosys yosys-abc yices-smt2 verilator python3 timeout; do
  command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# SOURCES
# Each proof runs from a copy under OUT, with the mutated module made here from the RTL.
for proof in spill sync; do
  rm -rf "$OUT/src_$proof"
  cp -r "$HERE/$proof" "$OUT/src_$proof"
  sed -i "s|\.\./\.\./\.\./rtl/|$ROOT/rtl/|" "$OUT/src_$proof/$proof.sby"
done

sed -e 's/^module src_bank ($/module src_bank_mut (/' \
    -e "/^      end else if (advance && spill_valid) begin\$/{n;s/spill_valid <= 1'b0;/spill_valid <= 1'b1;/}" \
    "$ROOT/rtl/src_bank.sv" > "$OUT/src_spill/src_bank_mut.sv"
if [ "$(diff "$ROOT/rtl/src_bank.sv" "$OUT/src_spill/src_bank_mut.sv" | grep -c '^>')" != 2 ]; then
  echo "FAIL spill: src_bank_mut.sv was not made from rtl/src_bank.sv"
  exit 1
fi

sed -e 's/^module src_cdc$/module src_cdc_mut/' \
    -e 's/^  src_sync u_core_reset_sync (/  src_sync_mut u_core_reset_sync (/' \
    "$ROOT/rtl/src_cdc.sv" > "$OUT/src_sync/src_cdc_mut.sv"
if ! grep -q "^  src_sync_mut u_core_reset_sync (" "$OUT/src_sync/src_cdc_mut.sv"; then
  echo "FAIL sync: src_cdc_mut.sv was not made from rtl/src_cdc.sv"
  exit 1
fi

# The drawn window_sids mutant enables the reset write of bank 0's entry at every edge of
# the window gate. The window's own write stays ahead of it, as in the netlist Yosys writes.
rm -rf "$OUT/src_window" && mkdir -p "$OUT/src_window"
cp "$ROOT"/rtl/*.sv "$OUT/src_window/"
sed -i "/^  always_ff @(posedge window_clock) begin\$/a\\    window_sids[0] <= '0;" "$OUT/src_window/src_seq.sv"
if [ "$(diff "$ROOT/rtl/src_seq.sv" "$OUT/src_window/src_seq.sv" | grep -c '^>')" != 1 ]; then
  echo "FAIL window_sids: the mutated src_seq.sv was not made from rtl/src_seq.sv"
  exit 1
fi

# PROOFS
expect() {
  proof=$1
  task=$2
  want=$3
  log="$OUT/${proof}_$task.log"
  (cd "$OUT/src_$proof" && timeout 1800 sby -f -d "$OUT/${proof}_$task" "$proof.sby" "$task") > "$log" 2>&1
  got=$(grep -o "DONE ([A-Z]*" "$log" | tail -n 1 | sed 's/DONE (//')
  if [ "$got" = "$want" ]; then
    echo "PASS $proof $task: $got"
  else
    echo "FAIL $proof $task: ${got:-no result}, expected $want"
    status=1
  fi
}

# A task without the stimulus rule must find the difference, so it is expected to fail.
expect spill prove PASS
expect spill cover PASS
expect spill every_edge FAIL
expect sync prove PASS
expect sync cover PASS
expect sync short_reset FAIL

# WINDOW LAG TEST
# The window_sids mutant is not equivalent. The window-lag runs must pass on the RTL and fail
# on the mutant.
front() {
  name=$1
  rtl=$2
  RTL=$rtl WORK="$OUT/window_$name" bash "$ROOT/tests/unit/run_front.sh" > "$OUT/window_$name.log" 2>&1
  grep "window_lag" "$OUT/window_$name.log"
}

lags=$(front rtl "$ROOT/rtl")
if [ -n "$lags" ] && ! echo "$lags" | grep -q -v "^PASS window_lag"; then
  echo "PASS window_sids rtl: the window-lag runs pass"
else
  echo "FAIL window_sids rtl: ${lags:-no window-lag run}"
  status=1
fi
lags=$(front mutant "$OUT/src_window")
if [ -n "$lags" ] && ! echo "$lags" | grep -q -v "^FAIL window_lag.*engine [0-9] entry"; then
  echo "PASS window_sids mutant: every window-lag run fails on a wrong entry"
else
  echo "FAIL window_sids mutant: ${lags:-no window-lag run}"
  status=1
fi
exit $status
