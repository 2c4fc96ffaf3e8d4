#!/usr/bin/env bash
# Stands in for the sign-off rtl check's random comparison on the broadcast
# window (signoff/pending, deveron_tr:rtl). That comparison starts the three
# window copies u_bcast0/1/2 apart although they are one register in
# function: same data, same load, same clock, no reset. This check proves it
# on the RTL: once the load is an enable (opt_dff), Yosys's opt_merge folds
# the three registers into one. Any difference between the copies (a load,
# a data bit, a clock) leaves them apart, and the check fails.
#   usage: scripts/window_copies.sh [TOP_RTL]   (default rtl/deveron_tr.sv)
set -euo pipefail
cd "$(dirname "$0")/.."
top=${1:-rtl/deveron_tr.sv}
files="rtl/deveron_pkg.sv $(ls rtl/*.sv | grep -v -e '/deveron_pkg.sv$' -e '/deveron_tr.sv$' | tr '\n' ' ') $top"
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
log=$(mktemp)
trap 'rm -f "$log"' EXIT
yosys -q -l "$log" -p "
  read_liberty -lib $lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $lib/fakeram_256x128.lib
  read_slang $files --top deveron_tr
  hierarchy -top deveron_tr
  proc
  opt_clean
  log WINDOW_COPIES_BEFORE
  select -list w:u_bcast*window_o %ci1 t:\$*dff* %i
  opt_dff -nosdff
  opt_merge -share_all
  opt_merge -share_all
  opt_clean
  log WINDOW_COPIES_AFTER
  select -list w:u_bcast*window_o %ci1 t:\$*dff* %i
" > /dev/null
before=$(sed -n '/^WINDOW_COPIES_BEFORE$/,/^WINDOW_COPIES_AFTER$/p' "$log" | grep -c '^deveron_tr/' || true)
after=$(sed -n '/^WINDOW_COPIES_AFTER$/,$p' "$log" | grep -c '^deveron_tr/' || true)
if [ "$before" -eq 3 ] && [ "$after" -eq 1 ]; then
  echo "window_copies: PASS, the 3 window registers of u_bcast0/1/2 merge into 1"
  exit 0
fi
if [ "$before" -ne 3 ]; then
  echo "window_copies: FAIL, $before window registers found in the RTL, 3 expected"
  exit 1
fi
echo "window_copies: FAIL, the 3 window registers stay $after after the merge, 1 expected"
exit 1
