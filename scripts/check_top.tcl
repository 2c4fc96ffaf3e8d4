# TARGETS
set lane_master_name deveron_lane
set macro_master_name fakeram_256x128
set gap 3.0                        ;# um, macro to lane
set column_gap 1.0                 ;# um, between tiles
set spine 32.0
set channel 12.0                   ;# at most
set north 12.0
set tiles {
  u_lane0 {S 1 R0}
  u_lane1 {S 2 R0}
  u_lane2 {A 0 MX}
  u_lane3 {A 1 R0}
  u_lane4 {A 2 R0}
  u_lane5 {B 0 R0}
  u_lane6 {B 1 R0}
  u_lane7 {B 2 R0}
}
# Bank A faces east and bank B west. Beside the mirrored A0 both are also
# mirrored about x, which turns MY into R180.
set bank_orientations {
  R0 {a MY b R0}
  MX {a R180 b MX}
}
set notch_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set pin_groups {
  hub {edge {notch east} spine 1 layers {M4 M6} count 138
       ports {smp_data_i smp_valid_i clk ring_clk rst_n ring_rst_n div_sync_i div_phase_o
              test_mode scan_en}}
  symbol {edge east spine 1 layers {M4 M6} count 261
          ports {sym_data_o sym_count_o}}
  north {edge north spine 0 layers {M5 M7} count 149
         ports {frm_* ring_data_* ring_frame_* {scan_*\[[89]\]} {scan_*\[1?\]} {scan_*\[2?\]}
                {scan_*\[3[01]\]} {scan_*\[40\]}}}
  south {edge south spine 0 layers {M5} count 32
         ports {{scan_*\[[0-7]\]} {scan_*\[3[2-9]\]}}}
}
set lane_chains 4
set clk_chains {32 33 34 35 36 37 38 39}
set ring_chain 40
set ring_clock ring_clk
set reset_sync_flops 4             ;# rst_n and ring_rst_n, two stages each
set min_layer M2
set max_layer M7
set slvt_limit 35.0                ;# percent of the top's own cells

source $::env(PROJECT_ROOT)/flow/lib/scan.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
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

# The first few of a list, for a message
proc some {items} {
  if {![llength $items]} {
    return ""
  }
  return ": [join [lrange $items 0 2] {, }][expr {[llength $items] > 3 ? ", ..." : ""}]"
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# SETTINGS
judge [expr {$::env(MIN_ROUTING_LAYER) eq $min_layer && $::env(MAX_ROUTING_LAYER) eq $max_layer}] \
  "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), target $min_layer to $max_layer"

# OUTLINE
# The plan's derivation from the lane's and the macro's sizes. The flow
# rounds the width up to whole sites and each band of top logic to whole
# rows, so that rows and lanes line up.
set site [[lindex [$block getRows] 0] getSite]
set row_h [um [$site getHeight]]
set site_w [um [$site getWidth]]
set lane_master [$db findMaster $lane_master_name]
set macro_master [$db findMaster $macro_master_name]
set lane_w [um [$lane_master getWidth]]
set lane_h [um [$lane_master getHeight]]
set macro_w [um [$macro_master getWidth]]
set macro_h [um [$macro_master getHeight]]

set tile [expr {2 * $macro_w + 2 * $gap + $lane_w}]
set pitch [expr {$tile + $column_gap}]
set band [expr {ceil(max($lane_h, $macro_h) / $row_h - 1e-6) * $row_h}]
set plan_w [expr {3 * $tile + 2 * $column_gap}]
set plan_h [expr {$spine + 3 * $band + 2 * $channel + $north}]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
judge [expr {$die_w >= $plan_w && $die_w < $plan_w + $site_w && abs($die_h - $plan_h) < 4 * $row_h &&
             [$die xMin] == 0 && [$die yMin] == 0}] \
  [format "die %.3f x %.3f um, the plan's %.3f x %.3f from the lane's %.3f x %.3f and the macro's %.3f x %.3f, within a site and four rows" \
    $die_w $die_h $plan_w $plan_h $lane_w $lane_h $macro_w $macro_h]

# TILES
set lanes {}
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $lane_master_name} {
    dict set lanes [$inst getName] $inst
  } elseif {$master eq $macro_master_name} {
    dict set macros [$inst getName] $inst
  }
}
set unknown [dict keys $lanes]
foreach {name place} $tiles {
  set unknown [lsearch -all -inline -not -exact $unknown $name]
}
judge [expr {[dict size $lanes] == [dict size $tiles] && [dict size $macros] == 2 * [dict size $tiles] && ![llength $unknown]}] \
  "[dict size $lanes] lanes and [dict size $macros] macros, target [dict size $tiles] and [expr {2 * [dict size $tiles]}]"

# The macros of lane k are u_coefk's bank A and bank B.
proc bank_macro {lane bank} {
  global macros
  regexp {(\d+)$} $lane -> k
  foreach name [dict keys $macros] {
    if {[string match "u_coef$k/u_ram_$bank\[./\]u_macro" $name]} {
      return [dict get $macros $name]
    }
  }
  return ""
}

set wrong {}
set row_boxes {}
set origins {}
set offsets {}
foreach {name place} $tiles {
  lassign $place row column orient
  if {![dict exists $lanes $name]} {
    lappend wrong "$name missing"
    continue
  }
  set lane [dict get $lanes $name]
  if {[$lane getOrient] ne $orient} {
    lappend wrong "$name [$lane getOrient], expected $orient"
  }
  set lane_x [um [[$lane getBBox] xMin]]
  dict lappend row_boxes $row [$lane getBBox]
  dict lappend row_boxes "$row $column" [$lane getBBox]
  foreach bank {a b} {
    set macro [bank_macro $name $bank]
    if {$macro eq ""} {
      lappend wrong "$name has no bank $bank macro"
      continue
    }
    set expected [dict get $bank_orientations $orient $bank]
    if {[$macro getOrient] ne $expected} {
      lappend wrong "[$macro getName] [$macro getOrient], expected $expected"
    }
    dict lappend row_boxes $row [$macro getBBox]
    set x [um [[$macro getBBox] xMin]]
    if {$bank eq "a"} {
      dict lappend origins $column $x
      lappend offsets [expr {$lane_x - $x - $macro_w - $gap}]
    } else {
      lappend offsets [expr {$x - $lane_x - $lane_w - $gap}]
    }
  }
}
judge [expr {![llength $wrong]}] \
  "orientations of [dict size $lanes] lanes and [dict size $macros] macros: [llength $wrong] wrong[some $wrong]"

# Columns start at multiples of the pitch, or up to four sites west of one,
# where the floorplan moves a tile off the global route's cell boundary.
# place_macro moves a lane by less than a site to put its pins on their
# tracks.
set columns {}
set column_misses 0
for {set column 0} {$column < 3} {incr column} {
  set xs [lsort -unique -real [expr {[dict exists $origins $column] ? [dict get $origins $column] : {}}]]
  lappend columns [join $xs /]
  if {[llength $xs] != 1} {
    incr column_misses
    continue
  }
  set shift [expr {$column * $pitch - [lindex $xs 0]}]
  if {$shift < -0.001 || $shift > 4 * $site_w + 0.001} {
    incr column_misses
  }
}
set worst_offset [tcl::mathfunc::max 0 {*}[lmap offset $offsets {expr {abs($offset)}}]]
judge [expr {!$column_misses && $worst_offset < $site_w}] \
  [format "columns at x = %s um, pitch %.3f, lanes %.3f um from their macros at most %.3f off" \
    [join $columns {, }] $pitch $gap $worst_offset]

# BANDS
proc extent {boxes} {
  set ys {}
  foreach box $boxes {
    lappend ys [$box yMin] [$box yMax]
  }
  return [list [um [tcl::mathfunc::min {*}$ys]] [um [tcl::mathfunc::max {*}$ys]]]
}

set spine_h [expr {[lindex [extent [dict get $row_boxes S]] 0] - [um [$die yMin]]}]
judge [expr {$spine_h >= $spine && $spine_h < $spine + $row_h}] \
  [format "spine %.3f um high, target %.1f to one row more" $spine_h $spine]
set north_h [expr {[um [$die yMax]] - [lindex [extent [dict get $row_boxes B]] 1]}]
judge [expr {$north_h >= $north && $north_h < $north + $row_h}] \
  [format "north strip %.3f um high, target %.1f to one row more" $north_h $north]

set gaps {}
set wide {}
foreach {lower upper} {S A A B} {
  foreach column {0 1 2} {
    if {![dict exists $row_boxes "$lower $column"] || ![dict exists $row_boxes "$upper $column"]} continue
    set width [expr {[lindex [extent [dict get $row_boxes "$upper $column"]] 0] -
                     [lindex [extent [dict get $row_boxes "$lower $column"]] 1]}]
    lappend gaps [format "%s%d-%s%d %.3f" $lower $column $upper $column $width]
    if {$width > $channel + 0.0005 || $width <= $channel - $row_h} {
      lappend wide [lindex $gaps end]
    }
  }
}
judge [expr {[llength $gaps] == 5 && ![llength $wide]}] \
  "channels between lane rows: [join $gaps {, }] um, target at most $channel and within a row of it"

# NOTCH
# The converter's block. It is blocked for routing on every layer and holds
# no row, and lane A0 stands on it.
set notch ""
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] != [$die xMin] || [$box yMin] != [$die yMin]} continue
  set notch $box
  dict set blocked [[$box getTechLayer] getName] [list [$box xMax] [$box yMax]]
}
set unblocked {}
foreach layer $notch_layers {
  if {![dict exists $blocked $layer] || [dict get $blocked $layer] ne [list [$notch xMax] [$notch yMax]]} {
    lappend unblocked $layer
  }
}
if {$notch eq ""} {
  judge 0 "no notch blocked at the die's southwest corner"
} else {
  set notch_w [um [$notch xMax]]
  set notch_h [um [$notch yMax]]
  set a0 [lindex [extent [dict get $row_boxes "A 0"]] 0]
  judge [expr {$notch_w >= $tile && $notch_w <= $pitch && abs($notch_h - $a0) < $site_w && ![llength $unblocked]}] \
    [format "notch %.3f x %.3f um, east edge in the column gap %.3f to %.3f, lane A0 at y = %.3f, unblocked on %s" \
      $notch_w $notch_h $tile $pitch $a0 [expr {[llength $unblocked] ? $unblocked : "none"}]]

  set notch_rows 0
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $notch]} {
      incr notch_rows
    }
  }
  judge [expr {$notch_rows == 0}] "$notch_rows rows in the notch"
}

# KEEP-OUTS
set keep_outs {}
foreach inst [concat [dict values $lanes] [dict values $macros]] {
  lappend keep_outs [list [$inst getName] [$inst getBBox]]
}
if {$notch ne ""} {
  lappend keep_outs [list notch $notch]
}
set intruders {}
set deepest 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out owner area
    if {[overlaps $box $area]} {
      lappend intruders "[$inst getName] in $owner"
      set depth [expr {min([$box xMax] - [$area xMin], [$area xMax] - [$box xMin],
                           [$box yMax] - [$area yMin], [$area yMax] - [$box yMin])}]
      set deepest [expr {max($deepest, $depth)}]
      break
    }
  }
}
judge [expr {![llength $intruders]}] [format \
  "%d standard cells in a lane, a macro or the notch, up to %.3f um deep%s" \
  [llength $intruders] [um $deepest] [some $intruders]]

# PINS
# Edges as the plan's pin table names them. The hub's edge is the notch's
# east edge, and the hub and symbol ports stay within the spine.
set spine_top [expr {$spine_h * $dbu + [$die yMin]}]
proc pin_edge {box} {
  global die notch
  set edges {}
  if {[$box xMin] == [$die xMin]} {lappend edges west}
  if {[$box xMax] == [$die xMax]} {lappend edges east}
  if {[$box yMin] == [$die yMin]} {lappend edges south}
  if {[$box yMax] == [$die yMax]} {lappend edges north}
  if {$notch ne ""} {
    if {[$box xMin] == [$notch xMax] && [$box yMax] <= [$notch yMax]} {lappend edges {notch east}}
    if {[$box yMin] == [$notch yMax] && [$box xMax] <= [$notch xMax]} {lappend edges {notch north}}
  }
  return [join $edges {, }]
}

set covered {}
foreach {group target} $pin_groups {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set port [regsub {\[\d+\]$} $name {}]
    set member 0
    foreach pattern [dict get $target ports] {
      if {[string match $pattern $port] || [string match $pattern $name]} {
        set member 1
      }
    }
    if {!$member} continue
    incr count
    dict set covered $name $group
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
      lappend wrong "$name unplaced"
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set edge [pin_edge $box]
    set layer [[$box getTechLayer] getName]
    if {$edge ne [dict get $target edge]} {
      lappend wrong "$name on [expr {$edge eq {} ? {no edge} : $edge}]"
    } elseif {[dict get $target spine] && [$box yMax] > $spine_top} {
      lappend wrong [format "%s at y = %.3f, above the spine" $name [um [$box yMin]]]
    } elseif {$layer ni [dict get $target layers]} {
      lappend wrong "$name on $layer"
    }
  }
  judge [expr {![llength $wrong] && $count == [dict get $target count]}] \
    "$group pins: $count of [dict get $target count] on the [dict get $target edge] edge on [join [dict get $target layers] /], [llength $wrong] wrong[some $wrong]"
}

set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $covered [$bterm getName]]} {
    lappend loose [$bterm getName]
  }
}
judge [expr {![llength $loose]}] "[llength $loose] pins in no group of the pin table[some $loose]"

set low_level [[$tech findLayer $min_layer] getRoutingLevel]
set high_level [[$tech findLayer $max_layer] getRoutingLevel]
set off_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $low_level || $level > $high_level} {
        lappend off_layers "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
judge [expr {![llength $off_layers]}] \
  "[llength $off_layers] signal pins outside $min_layer to $max_layer[some $off_layers]"

# SCAN CHAINS
# Scan flops of the top and the lane chains through the lanes' pins. The
# lanes' own flops are the lane check's.
proc chain_ends {net} {
  set ends {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend ends "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $ends
}

proc port_ends {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  return [chain_ends [$bterm getNet]]
}

set chain_count [expr {$lane_chains * [dict size $tiles] + [llength $clk_chains] + 1}]
set widths {}
foreach port {scan_in scan_out} {
  set bits 0
  while {[$block findBTerm "$port\[$bits\]"] ne "NULL"} {
    incr bits
  }
  lappend widths $bits
}
judge [expr {$widths eq [list $chain_count $chain_count]}] \
  "scan ports [join $widths { in, }] out, target $chain_count chains"

set broken {}
foreach {name place} $tiles {
  if {![dict exists $lanes $name]} continue
  set lane [dict get $lanes $name]
  regexp {(\d+)$} $name -> k
  for {set j 0} {$j < $lane_chains} {incr j} {
    set chain [expr {$lane_chains * $k + $j}]
    set in_ends [port_ends "scan_in\[$chain\]"]
    set out_iterm [$lane findITerm "scan_out\[$j\]"]
    set out_ends [expr {$out_iterm eq "NULL" || [$out_iterm getNet] eq "NULL" ? {} : [chain_ends [$out_iterm getNet]]}]
    if {$in_ends ne [list "$name/scan_in\[$j\]"] || $out_ends ne [list "scan_out\[$chain\]"]} {
      lappend broken "$chain: in to $in_ends, out to $out_ends"
    }
  }
}
judge [expr {![llength $broken]}] \
  "lane chains: [llength $broken] of [expr {$lane_chains * [dict size $lanes]}] not from scan_in\[4k+j\] through lane k to scan_out\[4k+j\][some $broken]"

# Ports that reach a clock net backwards, through an ICG's clock pin only
# and never through a flop.
proc clock_sources {net} {
  global clock_cache
  if {[info exists clock_cache([$net getName])]} {
    return $clock_cache([$net getName])
  }
  set sources {}
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets next]
    if {[dict exists $seen [$next getName]]} continue
    dict set seen [$next getName] 1
    foreach bterm [$next getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend sources [$bterm getName]
      }
    }
    foreach iterm [$next getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master]} continue
      foreach input [$driver getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        if {[string match ICG* $master] && [[$input getMTerm] getName] ne "CLK"} continue
        lappend nets [$input getNet]
      }
    }
  }
  set clock_cache([$net getName]) [lsort -unique $sources]
  return $clock_cache([$net getName])
}

set sync_first $::env(SCAN_SYNC_FIRST)
set on_chain {}
set lengths {}
foreach chain [concat $clk_chains $ring_chain] {
  set trace [scan_trace "scan_in\[$chain\]"]
  set flops [dict get $trace flops]
  foreach flop $flops {
    dict lappend on_chain $flop $chain
  }
  if {$chain != $ring_chain} {
    lappend lengths [llength $flops]
  }
  set last [expr {[llength $flops] ? [lindex $flops end] : "no flop"}]
  judge [expr {"scan_out\[$chain\]" in [dict get $trace end] && ![llength [dict get $trace forks]] &&
               [llength $flops] && ![string match $sync_first $last]}] \
    "chain $chain: [llength $flops] flops, ends at [dict get $trace end] after $last, [llength [dict get $trace forks]] forks"
}

set scan_flops 0
set twice 0
set plain {}
set ring_domain 0
set ring_elsewhere {}
set ring_chain_foreign {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_scan_flop $inst]} {
    incr scan_flops
    set name [$inst getName]
    set chains [expr {[dict exists $on_chain $name] ? [dict get $on_chain $name] : {}}]
    if {[llength $chains] > 1} {
      incr twice
    }
    set clock [[$inst findITerm CLK] getNet]
    set ring [expr {$clock ne "NULL" && $ring_clock in [clock_sources $clock]}]
    if {$ring} {
      incr ring_domain
      if {$chains ne $ring_chain} {
        lappend ring_elsewhere $name
      }
    } elseif {$ring_chain in $chains} {
      lappend ring_chain_foreign $name
    }
  } elseif {[string match DFF* $master]} {
    lappend plain $inst
  }
}
judge [expr {[dict size $on_chain] == $scan_flops && !$twice && $scan_flops}] \
  "$scan_flops scan flops, [dict size $on_chain] on chains, $twice on two"
judge [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
  "chains [lindex $clk_chains 0] to [lindex $clk_chains end] of [join $lengths {, }] flops, balanced"
judge [expr {$ring_domain && ![llength $ring_elsewhere] && ![llength $ring_chain_foreign]}] \
  "chain $ring_chain: $ring_domain flops on $ring_clock, [llength $ring_elsewhere] of them not on it alone[some $ring_elsewhere], [llength $ring_chain_foreign] others on it[some $ring_chain_foreign]"

set unreset {}
foreach inst $plain {
  if {![string match DFFASR* [[$inst getMaster] getName]]} {
    lappend unreset [$inst getName]
  }
}
judge [expr {[llength $plain] <= $reset_sync_flops && ![llength $unreset]}] \
  "[llength $plain] plain flops, at most $reset_sync_flops with an asynchronous reset, [llength $unreset] without[some $unreset]"

set enabled {}
set enabled_lanes {}
foreach end [port_ends scan_en] {
  set pin [lindex [split $end /] end]
  set inst [$block findInst [join [lrange [split $end /] 0 end-1] /]]
  if {$inst eq "NULL"} continue
  if {[is_scan_flop $inst] && $pin eq "SE"} {
    dict set enabled [$inst getName] 1
  } elseif {[dict exists $lanes [$inst getName]] && $pin eq "scan_en"} {
    dict set enabled_lanes [$inst getName] 1
  }
}
judge [expr {[dict size $enabled] == $scan_flops && [dict size $enabled_lanes] == [dict size $lanes]}] \
  "scan_en reaches SE of [dict size $enabled] of $scan_flops scan flops and [dict size $enabled_lanes] of [dict size $lanes] lanes"

# Test mode opens every clock gate: test_mode reaches its enable or its SE
# pin through logic, or the enable is tied high. Reaching is not forcing, so
# a pass here still needs the shift simulation.
proc logic_inputs {net} {
  set ports {}
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets next]
    if {[dict exists $seen [$next getName]]} continue
    dict set seen [$next getName] 1
    foreach bterm [$next getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set ports [$bterm getName] 1
      }
    }
    foreach iterm [$next getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[$master isBlock] || [regexp {^(DFF|SDF|ICG)} [$master getName]]} continue
      if {[string match TIEHI* [$master getName]]} {
        dict set ports 1 1
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [dict keys $ports]
}

set gates 0
set closed {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set inputs {}
  foreach pin {ENA SE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend inputs {*}[logic_inputs $net]
    }
  }
  set tied [expr {[[$inst findITerm ENA] getNet] ne "NULL" && [logic_inputs [[$inst findITerm ENA] getNet]] eq {1}}]
  if {"test_mode" ni $inputs && !$tied} {
    lappend closed [$inst getName]
  }
}
judge [expr {$gates && ![llength $closed]}] \
  "clock gates: test_mode reaches [expr {$gates - [llength $closed]}] of $gates, the rest not tied open[some $closed]"

# THRESHOLD VOLTAGES
# The top's own cells by the flavour in the master's name. Well taps and
# fillers carry no logic.
set flavours {R 0 L 0 SL 0}
set unparsed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  } else {
    lappend unparsed [$master getName]
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set slvt [expr {$cells ? 100.0 * [dict get $flavours SL] / $cells : 100.0}]
judge [expr {$cells && $slvt <= $slvt_limit && ![llength $unparsed]}] [format \
  "SLVT %.1f%% of %d cells (RVT %d, LVT %d, SLVT %d), at most %.0f%%, %d of no known flavour%s" \
  $slvt $cells [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] $slvt_limit \
  [llength $unparsed] [some [lsort -unique $unparsed]]]

if {$misses} {
  puts "check_top: $misses misses"
  exit 1
}
puts "check_top: all targets met"
