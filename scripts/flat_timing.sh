#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

usage() {
  cat <<'EOF'
usage: scripts/flat_timing.sh [options]
  --level tr|lane          the whole block (default) or the lane alone
  --top DIR                the top's sign-off output (build/signoff/deveron_tr)
  --lane DIR               the lane's sign-off output (build/signoff/deveron_lane)
  --netlist FILE           the level's own netlist instead of DIR/layout/final.v
  --lane-netlist FILE      the lane's netlist under the top
  --spef [CORNER=]FILE     the level's SPEF of a corner (SS or FF) or of all,
                           none for an estimate without parasitics
  --lane-spef [CORNER=]FILE  the lane's SPEF, likewise
  --corners "SS FF"        corners to time
  --modes "func shift"     modes to time, shift only with func
  --out DIR                reports (build/flat/LEVEL)
  --insertion-clk PS       limit at the lane flops for clk (600)
  --insertion-divided PS   limit for clk_div2 and clk_div4 (710)
  --skew PS                limit within a domain and at crossing pairs (100)
  --delay PATTERN=PS       delay the clock pins matching PATTERN on their net
  --watch PATTERN          also report the worst crossing pair of each clock
                           pair among those with a register matching PATTERN
  --ideal-clocks           time a top without its tree with ideal clocks, which
                           fails the tree's measures, as they cannot run
EOF
  exit 2
}

level=tr
top_dir=build/signoff/deveron_tr
lane_dir=build/signoff/deveron_lane
netlist=""
lane_netlist=""
declare -A spef=() lane_spef=()
corners="SS FF"
modes="func shift"
out=""
insertion_clk=600
insertion_divided=710
skew=100
delay=""
watch=""
ideal=0

while [ $# -gt 0 ]; do
  if [ "$1" = --ideal-clocks ]; then
    ideal=1
    shift
    continue
  fi
  [ $# -ge 2 ] || usage
  case $1 in
    --level) level=$2 ;;
    --top) top_dir=$2 ;;
    --lane) lane_dir=$2 ;;
    --netlist) netlist=$2 ;;
    --lane-netlist) lane_netlist=$2 ;;
    --spef) if [[ $2 == *=* ]]; then spef[${2%%=*}]=${2#*=}; else spef[all]=$2; fi ;;
    --lane-spef) if [[ $2 == *=* ]]; then lane_spef[${2%%=*}]=${2#*=}; else lane_spef[all]=$2; fi ;;
    --corners) corners=$2 ;;
    --modes) modes=$2 ;;
    --out) out=$2 ;;
    --insertion-clk) insertion_clk=$2 ;;
    --insertion-divided) insertion_divided=$2 ;;
    --skew) skew=$2 ;;
    --delay) delay="$delay ${2%%=*} ${2#*=}" ;;
    --watch) watch=$2 ;;
    *) usage ;;
  esac
  shift 2
done

case $level in
  tr) design=deveron_tr; own_dir=$top_dir ;;
  lane) design=deveron_lane; own_dir=$lane_dir ;;
  *) usage ;;
esac
out=${out:-build/flat/$level}
mkdir -p "$out"

# In shift the registers keep their functional domains, from the map that the
# function session of the same corner writes first.
[[ " $modes " != *" shift "* || " $modes " == *" func "* ]] || usage
modes=$(for mode in func shift; do if [[ " $modes " == *" $mode "* ]]; then echo $mode; fi; done)
[ -n "$modes" ] || usage

# INPUTS
missing=0
need() {
  if [ ! -s "$1" ]; then
    echo "flat timing: cannot read $1" >&2
    missing=1
  fi
}

netlist=${netlist:-$own_dir/layout/final.v}
need "$netlist"
if [ $level = tr ]; then
  lane_netlist=${lane_netlist:-$lane_dir/layout/final.v}
  need "$lane_netlist"
fi
for corner in $corners; do
  [[ $corner == SS || $corner == FF ]] || usage
  spef[$corner]=${spef[$corner]:-${spef[all]:-$own_dir/parasitics/$corner.spef}}
  [ "${spef[$corner]}" = none ] || need "${spef[$corner]}"
  if [ $level = tr ]; then
    lane_spef[$corner]=${lane_spef[$corner]:-${lane_spef[all]:-$lane_dir/parasitics/$corner.spef}}
    [ "${lane_spef[$corner]}" = none ] || need "${lane_spef[$corner]}"
  fi
done
[ $missing = 0 ] || exit 1

# LIBRARIES
# The same mend of the clock gate's arc as in the top's flow configuration.
lib_dir=build/flat/libs
mkdir -p $lib_dir
for corner in $corners; do
  source_lib=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
  mended=$lib_dir/$(basename "$source_lib")
  if [ ! -s "$mended" ]; then
    perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$1/g' "$source_lib" > "$mended.$$"
    mv "$mended.$$" "$mended"
  fi
done

# SESSIONS
# One session for each corner and mode, three threads each.
status=0
for corner in $corners; do
  for mode in $modes; do
    report=$out/${mode}_$corner.rpt
    rm -f "$report"
    [ $mode = shift ] || rm -f "$out/domains_$corner.txt"
    start=$SECONDS
    if FLAT_DESIGN=$design FLAT_MODE=$mode FLAT_CORNER=$corner \
        FLAT_NETLIST=$netlist FLAT_LANE_NETLIST=$lane_netlist \
        FLAT_SPEF=$( [ "${spef[$corner]}" = none ] || echo "${spef[$corner]}" ) \
        FLAT_LANE_SPEF=$( [ "${lane_spef[$corner]:-none}" = none ] || echo "${lane_spef[$corner]}" ) \
        FLAT_SDC=constraints/$design.$mode.sdc FLAT_LIB_DIR=$lib_dir \
        FLAT_RAM_LIB=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
        FLAT_DOMAINS=$out/domains_$corner.txt FLAT_REPORT=$report \
        FLAT_INSERTION_CLK=$insertion_clk FLAT_INSERTION_DIVIDED=$insertion_divided \
        FLAT_SKEW=$skew FLAT_DELAY="$delay" FLAT_WATCH="$watch" FLAT_IDEAL=$ideal \
        sta -no_init -no_splash -threads 3 -exit scripts/flat_timing.tcl > "$out/${mode}_$corner.log" 2>&1; then
      echo "flat timing $mode $corner: pass, $((SECONDS - start)) s, $report"
    else
      status=1
      echo "flat timing $mode $corner: FAIL, $((SECONDS - start)) s, $report"
      grep '^MISS' "$report" 2>/dev/null || true
      grep -q '^RESULT' "$report" 2>/dev/null || tail -5 "$out/${mode}_$corner.log"
    fi
  done
done
exit $status
