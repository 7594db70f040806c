#!/bin/sh
# Latency probe (accept to queue write) on the sustained workload, with Verilator.
set -e
out=${PROBE_OUT:-build}/latency
mkdir -p $out
files=$(python3 -c 'import json; print(" ".join(json.load(open("'${DESIGN_JSON:-design.json}'"))["files"]))')

verilator --binary --timing $VERILATOR_EXTRA -Wno-fatal -Wno-lint -Wno-style --top-module latency_tb -Mdir $out/obj \
  $files sim/fakeram7_128x64.sv sim/fakeram_256x128.sv \
  $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  tests/latency/latency_tb.sv > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }

$out/obj/Vlatency_tb | tee $out/run.log
grep -q "^LATENCY PASS" $out/run.log
