#!/bin/bash
# Front-end pipeline test: reference vectors, one build, several seeds.
# RTL=DIR builds it on a patched copy of the RTL, WORK=DIR puts the build and logs elsewhere.
set -e
cd "$(dirname "$0")/../.."
work=${WORK:-build/unit_front}
rtl=${RTL:-rtl}
mkdir -p $work

verilator --binary --timing -Wno-fatal --assert --x-assign unique --x-initial unique -j 2 \
  -Mdir $work/obj -o front_tb --top-module src_front_tb \
  $rtl/src_pkg.sv $rtl/src_in_skid.sv $rtl/src_seq.sv $rtl/src_bank.sv $rtl/src_lane.sv \
  $rtl/src_ctx_sel.sv $rtl/src_bin_route.sv $rtl/src_sram_128x64.sv sim/fakeram7_128x64.sv \
  $rtl/src_clock_gate.sv $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  tests/unit/src_front_tb.sv > $work/build.log 2>&1

passed=0
failed=0
run() {
  local name=$1
  shift
  if $work/obj/front_tb "$@" > $work/$name.log 2>&1 && grep -q "^1 passed, 0 failed" $work/$name.log; then
    passed=$((passed + 1))
    echo "PASS $name: $(grep -E '^groups' $work/$name.log)"
  else
    failed=$((failed + 1))
    echo "FAIL $name: $(grep -m1 -E 'Error|stopped' $work/$name.log)"
  fi
}

python3 tests/unit/front_ref.py --seed 11 --windows 5 --out $work/steady > /dev/null
run steady +case=$work/steady +steady

for seed in 1 2 3 4 5 6; do
  python3 tests/unit/front_ref.py --seed $seed --windows 5 --switch $((seed % 4)) \
    --out $work/case_$seed > /dev/null
  run stalls_$seed +case=$work/case_$seed +seed=$seed
done

# Each window's first enhancement beat held back while the next window fills
for seed in 7 8; do
  python3 tests/unit/front_ref.py --seed $seed --windows 5 --out $work/lag_$seed > /dev/null
  run window_lag_$seed +case=$work/lag_$seed +seed=$seed +steady +window_lag=40
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
