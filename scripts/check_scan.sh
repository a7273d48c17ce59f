#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
netlist=$1
work=$2
mkdir -p "$work/cells"
rm -f "$work/chains.txt"
status=0

# chains traced in the netlist
SCAN_NETLIST=$netlist SCAN_TRACE=$work/chains.txt openroad -no_init -no_splash -exit -threads 2 \
  scripts/trace_scan.tcl > "$work/trace.log" 2>&1 || status=1
grep -E '^(FAIL|trace:)' "$work/trace.log"
if [ ! -s "$work/chains.txt" ]; then
  echo "FAIL no chain was traced in $netlist"
  exit 1
fi

# Run-time copies of the kit's cell models, one for each Vt, since the kit ships the RVT models only. Flop
# and latch outputs get 10 ps, because with zero-delay outputs a flop behind more clock buffers or a clock
# gate would take its neighbour's new value in the same step.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
for vt in R L SL; do
  for source in "$models"/asap7sc7p5t_*_RVT_*.v "$models"/empty.v; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" -e 's/^\(\s*buf\) (\(QN\?\), /\1 #0.01 (\2, /' "$source" \
      > "$work/cells/${vt}_$(basename "$source")"
  done
done

iverilog -g2012 -DSCAN_CHAINS="$(wc -l < "$work/chains.txt")" -s dsb_scan_tb -o "$work/scan.vvp" \
  tb/dsb_scan_tb.sv tb/models/fakeregfile_64x64.sv "$netlist" "$work"/cells/*.v > "$work/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v -e 'sorry: ifnone' -e 'warning: Timing checks' "$work/compile.log" | head -20
  echo "FAIL the netlist and the bench do not compile"
  exit 1
fi
vvp -n "$work/scan.vvp" +trace="$work/chains.txt" > "$work/shift.log" 2>&1 || status=1
grep -E '^(FAIL|scan shift|ERROR|FATAL)' "$work/shift.log"
grep -q '^scan shift: .*, 0 failures$' "$work/shift.log" || status=1

if [ $status -ne 0 ]; then
  echo "check_scan: FAIL on $netlist"
  exit 1
fi
echo "check_scan: every chain shifts as traced in $netlist"
