#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
plusargs=()
mode=plain
case "${1:-}" in
  --no-div-sync) plusargs+=(+no_div_sync); mode=no_div_sync ;;
  "") ;;
  *) echo "usage: reset_x_sim.sh [--no-div-sync]" >&2; exit 2 ;;
esac
work=$root/build/ownsims/reset_x/$mode
mkdir -p "$work"

# MODELS
# Icarus cannot read the kit's macro model because of its specify block, and
# the model ORs a write into the old word, which leaves X bits of a never
# written word at X. The copy drops the block and writes the word.
sed -e '/^ *specify/,/^ *endspecify/d' \
    -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' \
    "$flow_home/platforms/asap7/verilog/fakeram_256x128.v" > "$work/fakeram_256x128.v"
if ! grep -q 'mem\[addr_in\] <= wd_in;' "$work/fakeram_256x128.v"; then
  echo "FAIL reset_x: the macro model's write line has changed, the copy is not corrected"
  exit 1
fi
cells=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# BUILD
mapfile -t rtl < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name)' "$root/designs/deveron_tr.json")

cd "$root"
if ! iverilog -g2012 -s reset_x_tb -o "$work/reset_x.vvp" "${rtl[@]}" \
    tests/reset_x/reset_x_tb.sv "$work/fakeram_256x128.v" "$cells" > "$work/compile.log" 2>&1; then
  grep -v 'sorry:' "$work/compile.log" || true
  echo "FAIL reset_x: the bench does not compile"
  exit 1
fi

# RUN
log=$work/run.log
status=0
vvp -n "$work/reset_x.vvp" "${plusargs[@]}" > "$log" 2>&1 || status=$?
grep -v '^warning: ce_in' "$log" | grep -v '^FATAL\|^ *Time:' || true
if [ $status -ne 0 ] || ! grep -q '^PASS reset_x' "$log"; then
  grep -q '^FAIL reset_x' "$log" || echo "FAIL reset_x: the simulation ended with status $status"
  exit 1
fi
