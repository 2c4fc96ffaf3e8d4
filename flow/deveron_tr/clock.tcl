source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS
# Each macro's clock pin joins the leaf net of the nearest register that
# only the clk branch's gate feeds.
proc gated_by { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if { [string match ICG* [$master getName]] } {
      return [[$driver getInst] getName]
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set input $iterm
      }
    }
    if { $input == "" } {
      return ""
    }
    set net [$input getNet]
  }
}

set ungated {}
set flops {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if { $clock == "NULL" || ![string match *DF* [[$inst getMaster] getName]] } {
    continue
  }
  set net [$clock getNet]
  if { $net == "NULL" } {
    continue
  }
  if { ![dict exists $ungated [$net getName]] } {
    dict set ungated [$net getName] [expr { [gated_by $net] == "u_clk.u_gate_clk.u_icg" }]
  }
  if { [dict get $ungated [$net getName]] } {
    lappend flops [list {*}[$inst getLocation] $net]
  }
}

foreach entry $::macro_clock_pins {
  lassign $entry name -
  set pin [[$block findInst $name] findITerm clk]
  set box [$pin getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  foreach flop $flops {
    lassign $flop flop_x flop_y net
    set distance [expr { abs($flop_x - $x) + abs($flop_y - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  utl::info FLW 911 [format "%s clock from %s, %.1f um from its nearest register" $name \
    [$best getName] [expr { double($best_distance) / $dbu }]]
}

# REPAIR AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
source [file join [file dirname [info script]] arrivals.tcl]
top_arrivals 4_tree
write_db $::env(RESULTS_DIR)/4_1_tree.odb

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing_helper -skip_gate_cloning
detailed_placement
estimate_parasitics -placement
top_arrivals 4_cts
