#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
work=$1
shift
mkdir -p "$work"

# the RTL instantiates the kit's clock gate, whose model is read from the platform
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
iverilog -g2012 -s dsb_reset_tb -o "$work/reset.vvp" $files tb/models/fakeregfile_64x64.sv tb/dsb_reset_tb.sv \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v 'sorry:' "$work/compile.log" | head -20
  echo "check_reset: FAIL, the RTL and the bench do not compile"
  exit 1
fi

vvp -n "$work/reset.vvp" "$@" > "$work/reset.log" 2>&1
status=$?
grep -E '^(FAIL|reset|FATAL|ERROR)' "$work/reset.log"
if [ $status -ne 0 ] || ! grep -q '^reset check passed' "$work/reset.log"; then
  echo "check_reset: FAIL"
  exit 1
fi
echo "check_reset: no control output unknown after reset and one snoop"
