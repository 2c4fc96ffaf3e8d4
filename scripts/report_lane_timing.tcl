source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(LANE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# PATH TYPES
# What no group takes stays in its clock's group: in clk, the register to
# clock gate enable paths.
group_path -name coefficient -from [get_ports {coef_a_i* coef_b_i*}]
group_path -name bank -from [get_ports bank_i]
group_path -name inputs -from [get_ports {bcast_i* offset_i* valid_i rst_n test_mode scan_en scan_in*}]
group_path -name outputs -to [all_outputs]
group_path -name inside -from [all_registers] -to [all_registers]

# Endpoint slacks of a group, worst first.
proc group_slacks {group} {
  utl::redirectStringBegin
  report_checks -path_group $group -corner slow -path_delay max -format end \
    -group_path_count 100000 -endpoint_path_count 1
  set text [utl::redirectStringEnd]
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[\d.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      lappend slacks $slack
    }
  }
  return [lsort -real $slacks]
}

puts [format "%-12s %8s %10s %9s %9s" group endpoints failing "WNS ps" "TNS ps"]
foreach group {inside inputs coefficient bank outputs clk clk_div2} {
  set slacks [group_slacks $group]
  if {![llength $slacks]} {
    puts [format "%-12s %8d" $group 0]
    continue
  }
  set failing 0
  set total 0.0
  foreach slack $slacks {
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
  }
  puts [format "%-12s %8d %10d %9.1f %9.1f" $group [llength $slacks] $failing [lindex $slacks 0] $total]
}

puts "\nhold, both corners"
report_worst_slack -min
report_tns -min

foreach group {inside inputs coefficient bank outputs clk} {
  puts "\nWORST PATH: $group"
  report_checks -path_group $group -corner slow -path_delay max \
    -fields {slew cap fanout} -digits 1
}

# CELLS
set cells 0
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} continue
  incr cells
  regexp {_ASAP7_75t_(\w+)$} $master -> flavour
  dict incr flavours $flavour
}
puts "\n$cells cells without taps"
dict for {flavour count} $flavours {
  puts [format "  %-3s %6d  %4.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
report_design_area
