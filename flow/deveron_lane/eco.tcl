# Last fixes on the routed lane, between detailed routing and the finish. The
# routed database is timed with extracted parasitics at each corner, and
# repaired in place only where setup or hold fails.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PROJECT_ROOT)/flow/lib/report.tcl
set_propagated_clock [all_clocks]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
lane_report 5_4_eco_before

set failing 0
foreach corner [sta::scenes] {
  foreach side {max min} {
    if {[sta::worst_slack_scene [sta::find_scene $corner] $side] < 0} {
      set failing 1
    }
  }
}
if {!$failing} {
  puts "eco: setup and hold met at every corner, nothing changed"
  return
}

# REPAIR
# Cells that are new, resized or moved lose their nets' wires, which the
# incremental global route and the detailed router then replace.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
repair_timing -setup -hold -hold_margin 5 -verbose
detailed_placement

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
lane_report 5_4_eco_after
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
