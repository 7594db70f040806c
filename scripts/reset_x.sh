#!/bin/sh
# Four-state reset check: Yosys elaborates the RTL, Icarus simulates it from all-X.
set -e
out=${PROBE_OUT:-build}/reset_x
mkdir -p $out
files=$(python3 -c 'import json; print(" ".join(json.load(open("'${DESIGN_JSON:-design.json}'"))["files"]))')

yosys -q -l $out/yosys.log -p "read_slang $files sim/fakeram7_128x64.sv sim/fakeram_256x128.sv tests/reset_x/icg_model.sv --top src_top; hierarchy -top src_top; proc; flatten; bwmuxmap; opt_clean; write_verilog -noattr $out/src_top_elab.v"

iverilog -g2012 -o $out/sim -s reset_x_tb $out/src_top_elab.v tests/reset_x/reset_x_tb.sv 2> $out/iverilog.log || { cat $out/iverilog.log; exit 1; }

vvp -n $out/sim | tee $out/sim.log
grep -q "^RESET_X PASS" $out/sim.log
