# TARGETS
set target_utilization 58.0        ;# percent, once routed
set growth_range {8.0 24.0}        ;# percent, scan netlist to routing
set die_rows 312                   ;# as tall as the macros beside the lane
set macro_height 84.0
set chains 4
set top_layer M6
set supply_pin_layer M6
set pin_sides {
  south {bcast_i offset_i valid_i clk clk_div2 sym_o sym_valid_o bank_i rst_n test_mode
         scan_en scan_in scan_out}
  west {coef_a_i}
  east {coef_b_i}
}
set macro_orientations {}          ;# instance pattern, orientation; the lane has none

source $::env(PROJECT_ROOT)/flow/lib/scan.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses 0

proc judge {passed what} {
  global misses
  if {$passed} {
    puts "pass  $what"
  } else {
    puts "MISS  $what"
    incr misses
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# SETTINGS
judge [expr {$::env(LANE_UTILIZATION) == $target_utilization}] \
  "utilization setting $::env(LANE_UTILIZATION)%, target $target_utilization%"
judge [expr {$::env(LANE_GROWTH) >= [lindex $growth_range 0] && $::env(LANE_GROWTH) <= [lindex $growth_range 1]}] \
  "growth setting $::env(LANE_GROWTH)%, within $growth_range"
judge [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] \
  "top routing layer $::env(MAX_ROUTING_LAYER), target $top_layer"
judge [expr {$::env(SCAN_CHAINS) == $chains}] "scan chains setting $::env(SCAN_CHAINS), target $chains"

# UTILIZATION
# Cells and taps over the core. Growing by the range above, the lane must
# reach the target when routed.
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cells
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set low [expr {$target_utilization / (1 + [lindex $growth_range 1] / 100.0)}]
set high [expr {$target_utilization / (1 + [lindex $growth_range 0] / 100.0)}]
judge [expr {$utilization >= $low && $utilization <= $high}] [format \
  "placed utilization %.1f%% (%d cells, %.0f um2 of %.0f), within %.1f to %.1f%%" \
  $utilization $cells $cell_area $core_area $low $high]

set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set height [um [$die dy]]
judge [expr {abs($height - $die_rows * $row_height) < 0.001 && $height >= $macro_height}] \
  [format "die height %.3f um, %d rows and at least the macro's %.1f" $height $die_rows $macro_height]

# KEEP-OUTS
# The free rows at the top and bottom of the die hold no cell, and no pin
# touches a supply wire.
set intruders 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    incr intruders
  }
}
judge [expr {$intruders == 0}] "$intruders cells outside the core rows"

set supply_boxes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend supply_boxes [list [[$wire getTechLayer] getName] $wire]
      }
    }
  }
}

set touching {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      foreach supply $supply_boxes {
        lassign $supply supply_layer wire
        if {$supply_layer eq $layer &&
            [$pin_box xMin] < [$wire xMax] && [$wire xMin] < [$pin_box xMax] &&
            [$pin_box yMin] < [$wire yMax] && [$wire yMin] < [$pin_box yMax]} {
          lappend touching [$bterm getName]
        }
      }
    }
  }
}
judge [expr {![llength $touching]}] "[llength $touching] pins on supply wires [lrange $touching 0 4]"

# PINS
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  set sides {}
  if {[$box xMin] == [$die xMin]} {lappend sides west}
  if {[$box xMax] == [$die xMax]} {lappend sides east}
  if {[$box yMin] == [$die yMin]} {lappend sides south}
  if {[$box yMax] == [$die yMax]} {lappend sides north}
  return $sides
}

set wrong {}
set unplaced {}
set covered {}
foreach {side ports} $pin_sides {
  foreach port $ports {
    foreach bterm [$block getBTerms] {
      if {![regexp [format {^%s(\[\d+\])?$} $port] [$bterm getName]]} continue
      dict set covered [$bterm getName] 1
      if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
      } elseif {[pin_side $bterm] ne $side} {
        lappend wrong "[$bterm getName] on [pin_side $bterm]"
      }
    }
  }
}
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $covered [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
judge [expr {![llength $wrong] && ![llength $unplaced] && ![llength $missing]}] \
  "pin sides: [llength $wrong] wrong [lrange $wrong 0 3], [llength $unplaced] unplaced, [llength $missing] without a side [lrange $missing 0 3]"

# Each coefficient pin at the height of its macro's rd_out pin, on M4.
set macro_db [odb::dbDatabase_create]
odb::read_lef $macro_db $::env(TECH_LEF)
set macro [[odb::read_lef $macro_db $::env(MACRO_LEF)] findMaster fakeram_256x128]
set macro_dbu [[$macro_db getTech] getDbUnitsPerMicron]
set off {}
foreach bank {a b} {
  for {set bit 0} {$bit < 128} {incr bit} {
    set box [[$macro findMTerm "rd_out\[$bit\]"] getBBox]
    set want [expr {$::env(MACRO_PIN_OFFSET) + ([$box yMin] + [$box yMax]) / 2.0 / $macro_dbu}]
    set bterm [$block findBTerm "coef_${bank}_i\[$bit\]"]
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set have [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]]
    if {abs($have - $want) > 0.0005 || [[$pin_box getTechLayer] getName] ne "M4"} {
      lappend off [format "%s at %.3f on %s, macro pin at %.3f" [$bterm getName] $have \
        [[$pin_box getTechLayer] getName] $want]
    }
  }
}
odb::dbDatabase_destroy $macro_db
judge [expr {![llength $off]}] "coefficient pins facing rd_out: [llength $off] off [lrange $off 0 1]"

set width [um [$die dx]]
foreach clock {clk clk_div2} {
  set box [[$block findBTerm $clock] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  judge [expr {$x > $width / 3 && $x < 2 * $width / 3}] \
    [format "%s at x = %.3f um, in the middle third of the south edge" $clock $x]
}

# MACROS
set bad_macros {}
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macro_count
  set expected ""
  foreach {pattern orientation} $macro_orientations {
    if {[string match $pattern [$inst getName]]} {
      set expected $orientation
      break
    }
  }
  if {$expected ne [$inst getOrient]} {
    lappend bad_macros "[$inst getName] [$inst getOrient], expected '$expected'"
  }
}
judge [expr {![llength $bad_macros]}] "$macro_count macros, orientation wrong at [llength $bad_macros] [lrange $bad_macros 0 2]"

# SCAN CHAINS
# Traced from each scan input through buffers. Every scan flop lies on
# exactly one chain, the lengths differ by one at most, the chain ends on its
# own scan output, and never on a synchronizer's first stage.
set sync_first [expr {[info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : ""}]
set lengths {}
set on_chain {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set trace [scan_trace "scan_in\[$chain\]"]
  set flops [dict get $trace flops]
  lappend lengths [llength $flops]
  foreach flop $flops {
    dict incr on_chain $flop
  }
  judge [expr {"scan_out\[$chain\]" in [dict get $trace end] && ![llength [dict get $trace forks]]}] \
    "chain $chain: [llength $flops] flops, ends at [dict get $trace end], [llength [dict get $trace forks]] forks"
  if {[llength $flops]} {
    set last [lindex $flops end]
    judge [expr {$sync_first eq "" || ![string match $sync_first $last]}] \
      "chain $chain ends on $last, no synchronizer's first stage"
  }
}
set scan_flops 0
set plain_flops 0
set twice 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
    if {[dict exists $on_chain [$inst getName]] && [dict get $on_chain [$inst getName]] > 1} {
      incr twice
    }
  } elseif {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
judge [expr {[dict size $on_chain] == $scan_flops && !$twice && !$plain_flops}] \
  "$scan_flops scan flops, [dict size $on_chain] on chains, $twice on two, $plain_flops plain flops left"
judge [expr {[llength $lengths] == $chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
  "chain lengths [join $lengths {, }] balanced"

set enabled 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SE"} {
      incr enabled
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
}
judge [expr {$enabled == $scan_flops}] "scan_en reaches SE of $enabled of $scan_flops scan flops"

# ROUTING LAYERS
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_layers [$layer getName] 1
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
judge [expr {![llength $high_pins]}] "[llength $high_pins] signal pins above $top_layer"
judge [expr {[dict keys $supply_layers] eq $supply_pin_layer}] \
  "supply pins on [dict keys $supply_layers], target $supply_pin_layer"

set high_wires 0
foreach supply $supply_boxes {
  if {[[[lindex $supply 1] getTechLayer] getRoutingLevel] > $top_level} {
    incr high_wires
  }
}
judge [expr {$high_wires == 0}] "$high_wires supply wires above $top_layer"

if {$misses} {
  puts "check_lane: $misses misses"
  exit 1
}
puts "check_lane: all targets met"
