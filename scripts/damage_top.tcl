read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Bank A of lane 0 turned R0
set macro [$block findInst u_coef0/u_ram_a.u_macro]
if {$macro eq "NULL"} {
  set macro [$block findInst u_coef0/u_ram_a/u_macro]
}
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus LOCKED

# Chain 32 cut after its first flop
source $::env(PROJECT_ROOT)/flow/lib/scan.tcl
set first [$block findInst [lindex [dict get [scan_trace {scan_in[32]}] flops] 0]]
[$first findITerm QN] disconnect

write_db $::env(DAMAGED_ODB)
