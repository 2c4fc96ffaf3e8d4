#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
trace_options=()
suffix=""
while [ $# -gt 0 ]; do
  case "$1" in
    --damage) trace_options+=(--damage "$2"); suffix="_$2"; shift 2 ;;
    --balanced) trace_options+=(--balanced "$2"); shift 2 ;;
    -*) echo "scan_shift_sim: unknown option $1" >&2; set -- ;;
    *) break ;;
  esac
done

# A block database gives the netlist of a hard macro in the design, such as
# the lane in the top.
if [ $# -lt 1 ]; then
  echo "usage: scan_shift_sim.sh [--damage cut|swap|enable] [--balanced FIRST:LAST] DESIGN_ODB [BLOCK_ODB ...]" >&2
  exit 2
fi
for odb in "$@"; do
  if [ ! -f "$odb" ]; then
    echo "FAIL scan_shift: no database $odb"
    exit 1
  fi
done

# NETLISTS
scratch=${SCAN_SHIFT_DIR:-$root/build/ownsims/scan_shift}
pending=$scratch/pending.$$
mkdir -p "$pending"
index=0
for odb in "$@"; do
  if ! SCAN_ODB=$odb SCAN_NETLIST=$pending/netlist_$index.v openroad -exit -no_splash -threads 1 \
      "$root/scripts/scan_shift_sim.tcl" > "$pending/netlist_$index.log" 2>&1; then
    cat "$pending/netlist_$index.log"
    echo "FAIL scan_shift: no netlist from $odb"
    exit 1
  fi
  index=$((index + 1))
done

# The folder is named after the design's top module.
top=$(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' "$pending/netlist_0.v" | head -1)
work=$scratch/$top$suffix
rm -rf "$work"
mv "$pending" "$work"
netlists=("$work"/netlist_*.v)

# CELL MODELS
# The kit has RVT models only. The LVT and SLVT cells are the same functions
# under other suffixes. Flop and latch outputs get 10 ps, so that a flop behind a
# clock gate never takes the new value of a flop on the ungated clock.
cells=$work/cells
mkdir -p "$cells"
for file in "$flow_home"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do
  name=$(basename "$file")
  sed -e 's/^\(\s*buf\) (\(QN\?\), \(int_fwire_IQN\?\));/\1 #0.01 (\2, \3);/' "$file" > "$cells/$name"
  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$cells/$name" > "$cells/${name/_RVT_/_LVT_}"
  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$cells/$name" > "$cells/${name/_RVT_/_SLVT_}"
done
cp "$flow_home/platforms/asap7/verilog/stdcell/empty.v" "$cells/empty.v"
sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$cells/empty.v" > "$cells/empty_LVT.v"
sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$cells/empty.v" > "$cells/empty_SLVT.v"
sed -e '/^ *specify/,/^ *endspecify/d' -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' \
  "$flow_home/platforms/asap7/verilog/fakeram_256x128.v" > "$cells/fakeram_256x128.v"
if ! grep -q '#0.01 (QN, int_fwire_IQN)' "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"; then
  echo "FAIL scan_shift: the flop models have changed, the output delay is not in place"
  exit 1
fi

# TRACE
status=0
python3 "$root/scripts/scan_shift_sim.py" --top "$top" --include-dir "$work" \
  "${trace_options[@]}" "${netlists[@]}" | tee "$work/trace.log" || status=$?

# SIMULATION
cd "$root"
if ! iverilog -g2012 -s scan_shift_tb -I "$work" -o "$work/scan_shift.vvp" \
    tests/scan_shift/scan_shift_tb.sv "${netlists[@]}" "$cells"/*.v > "$work/compile.log" 2>&1; then
  grep -v 'sorry:' "$work/compile.log" | head -20 || true
  echo "FAIL scan_shift: the netlist does not compile"
  exit 1
fi
simulated=0
vvp -n "$work/scan_shift.vvp" > "$work/run.log" 2>&1 || simulated=$?

# The macro model warns at each access while its write enable or address is
# unknown, hundreds of times a macro in a shift run, so only the count is
# shown.
grep -v '^FATAL\|^ *Time:\|^warning: .* in fakeram_256x128$' "$work/run.log" || true
macro_warnings=$(grep -c '^warning: .* in fakeram_256x128$' "$work/run.log" || true)
if [ "$macro_warnings" -gt 0 ]; then
  echo "scan_shift: $macro_warnings warnings of the macro model, in $work/run.log"
fi

if [ $status -ne 0 ] && grep -q '^PASS scan_shift' "$work/run.log"; then
  echo "FAIL scan_shift: the chains shift, but the trace above found faults"
  exit 1
fi
if [ $simulated -ne 0 ] || ! grep -q '^PASS scan_shift' "$work/run.log"; then
  grep -q '^FAIL scan_shift' "$work/run.log" || echo "FAIL scan_shift: the simulation ended with status $simulated"
  exit 1
fi
