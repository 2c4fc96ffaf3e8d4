read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# A coefficient pin moved to the north edge
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm {coef_b_i[0]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 10000 [expr {[$die yMax] - 96}] 10024 [$die yMax]

# A chain cut after its first flop
source $::env(PROJECT_ROOT)/flow/lib/scan.tcl
set first [$block findInst [lindex [dict get [scan_trace {scan_in[0]}] flops] 0]]
[$first findITerm QN] disconnect

write_db $::env(DAMAGED_ODB)
