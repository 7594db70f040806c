#!/bin/sh
set -e
out=${SCAN_OUT:-build/scan}
results=build/orfs/results/asap7/src_top/base
design=${1:-$results/3_place.odb}
chains=${2:-build/orfs/reports/asap7/src_top/base/scan_chains.txt}
used=${SPARE_USED:-}
mkdir -p $out/lib

# CELL MODELS
lib_dir=build/platform/asap7/lib/NLDM
[ -d $lib_dir ] || lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
reads=""
for group in SEQ INVBUF AO OA SIMPLE; do
  for vt in LVT SLVT RVT; do
    source=$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* | head -n 1)
    lib=$out/lib/$(basename $source .gz)
    case $source in
      *.gz) gzip -dc $source > $lib ;;
      *) cp $source $lib ;;
    esac
    reads="$reads read_liberty -ignore_miss_func $lib;"
  done
done
yosys -q -l $out/yosys.log -p "$reads write_verilog -noattr $out/cells.v"

# NETLIST
case $design in
  *.odb)
    NETLIST_ODB=$design NETLIST_OUT=$out/netlist.v openroad -no_init -exit scripts/write_netlist.tcl > $out/openroad.log
    netlist=$out/netlist.v
    ;;
  *)
    netlist=$design
    ;;
esac

# Taps, fillers and decaps have neither pins nor a Liberty model, so their instances are dropped.
sed -E '/^ *[A-Za-z0-9_]+ +[^ ]+ +\(\);$/d' $netlist > $out/src_top.v

# FLOP ORDER
# One check a flop, reading its QN by its instance name in the netlist.
[ -s "$chains" ] || { echo "scan_shift: no chain report at $chains"; exit 1; }
awk 'NF != 4 { print "scan_shift: bad chain line: " $0 > "/dev/stderr"; exit 1 }
     { name = $4; gsub(/\\/, "", name);
       printf "    check_flop(%d, %d, %d, \"%s\", dut.\\%s .QN);\n", $1, $2, $3, name, name }' \
  "$chains" > $out/peek.svh

# SPARE FLOPS
# The spare clusters' flops stay out of the chains, with D, SI and SE on their tie net. They are
# listed apart from the chained flops, and the bench reads each one's QN after the shift.
awk '$1 ~ /^(SDF|DFF)/ && $2 ~ /^\\?spare_/ { name = $2; sub(/^\\/, "", name); print name }' \
  $out/src_top.v > $out/spare_flops_all.txt
: > $out/spliced.txt

# A metal-only change may splice a spare flop into a chain. Its row in SPARE_USED reads
# "scan chain N after P", and the chain report must hold it right after P, one inversion on.
if [ -n "$used" ]; then
  [ -s "$used" ] || { echo "scan_shift: no used-spare list at $used"; exit 1; }
  awk -F '\t' -v flops=$out/spare_flops_all.txt -v chains="$chains" -v spliced=$out/spliced.txt '
    BEGIN {
      while ((getline name < flops) > 0) flop[name] = 1
      while ((getline line < chains) > 0) {
        split(line, field, " "); name = field[4]; gsub(/\\/, "", name)
        chain[name] = field[1]; position[name] = field[2]; count[name] = field[3]
      }
    }
    /^#/ || NF == 0 || $1 == "instance" { next }
    $4 ~ /^scan chain [0-9]+ after / {
      split($4, word, " "); number = word[3]; after = word[5]
      gsub(/\\/, "", after); sub(/[,;:.]+$/, "", after)
      if (!($1 in flop)) { print "scan_shift: " $1 " is listed in chain " number " but is no spare flop of the netlist"; bad = 1; next }
      if (!($1 in chain)) { print "scan_shift: used spare flop " $1 " is not in the chain report"; bad = 1; next }
      if (after ~ /^scan_in/) { want_position = 1; want_count = 1 }
      else if (!(after in chain) || chain[after] != number) { print "scan_shift: " after ", listed before " $1 ", is not in chain " number " of the report"; bad = 1; next }
      else { want_position = position[after] + 1; want_count = count[after] + 1 }
      if (chain[$1] != number || position[$1] != want_position) {
        print "scan_shift: " $1 " is at chain " chain[$1] " position " position[$1] ", expected chain " number " position " want_position " after " after; bad = 1; next
      }
      if (count[$1] != want_count) { print "scan_shift: " $1 " counts " count[$1] " inversions, expected " want_count; bad = 1; next }
      print "scan_shift: used spare flop " $1 " at chain " number " position " want_position " after " after
      print $1 > spliced
      next
    }
    $1 in flop { print "scan_shift: spare flop " $1 " is listed as used but not placed in a chain"; bad = 1 }
    END { exit bad }' "$used"
fi
awk -v list=$out/spliced.txt 'BEGIN { while ((getline name < list) > 0) spliced[name] = 1 } !($1 in spliced)' \
  $out/spare_flops_all.txt > $out/spare_flops.txt
awk -v list=$out/spare_flops.txt '
  BEGIN { while ((getline name < list) > 0) spare[name] = 1 }
  { name = $4; gsub(/\\/, "", name)
    if (name in spare) { print "scan_shift: spare flop " name " is in chain " $1; found = 1 } }
  END { exit found }' "$chains"
[ -z "$used" ] || echo "scan_shift: $(wc -l < $out/spliced.txt) used spare flops in the chains"
echo "scan_shift: $(wc -l < "$chains") chained flops, $(wc -l < $out/spare_flops.txt) spare flops outside the chains"
awk '{ printf "    check_spare(\"%s\", dut.\\%s .QN);\n", $1, $1 }' $out/spare_flops.txt > $out/spares.svh

# SIMULATION
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb -I$out \
  -Mdir $out/obj -j ${SCAN_JOBS:-8} -CFLAGS -O1 --output-split 20000 \
  $out/cells.v tests/scan/icg_model.sv sim/fakeram7_128x64.sv sim/fakeram_256x128.sv \
  $out/src_top.v tests/scan/scan_shift_tb.sv > $out/verilator.log 2>&1 || { tail -n 30 $out/verilator.log; exit 1; }

$out/obj/Vscan_shift_tb +chains=$chains | tee $out/sim.log
grep -q "^SCAN PASS" $out/sim.log
