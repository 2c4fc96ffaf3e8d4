source $::env(PROJECT_ROOT)/flow/lib/scan.tcl

# SWAP
# As the library's scan_swap, except that the reset synchronizers' flops,
# which have an asynchronous reset and no scan twin, stay plain and out of the
# chains. Test mode bypasses them.
proc top_scan_swap {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set twins [scan_twins]
  set enable_net [port_net $scan_enable]
  set swapped 0
  set kept {}

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $master]} {
      lappend kept [$inst getName]
      continue
    }
    set family [lindex [split $master _] 0]
    if {![dict exists $twins $family]} continue

    set twin [$db findMaster "[dict get $twins $family]_ASAP7_75t_R"]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops, [llength $kept] left out: [join $kept {, }]"
}

# STITCH
# The ring domain's flops form chain ring_chain, the rest the chains in
# clk_chains. The clk flops are ordered gate by gate along one path through
# the die, in bands of the given height from south to north, and the path is
# cut into equal parts. The ports stand where pins.tcl puts them.
proc top_scan_stitch {clk_chains ring_chain ring_clock_net in_port out_port sync_first {band 4.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set clk_flops {}
  set ring_flops {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set box [$inst getBBox]
    set flop [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $inst]
    if {[clock_root [[$inst findITerm CLK] getNet]] eq $ring_clock_net} {
      lappend ring_flops $flop
    } else {
      lappend clk_flops $flop
    }
  }

  # The chains take each clock gate's registers in one run, and the gates in
  # the order of their registers' middles along the same path. Stitched by
  # location alone, a chain stepped between branches of the tree at almost
  # every register, and the hold repair put 1,625 buffers on scan inputs
  # (run top-22).
  set groups {}
  foreach flop $clk_flops {
    dict lappend groups [clock_gate [[[lindex $flop 2] findITerm CLK] getNet]] $flop
  }
  set middles {}
  dict for {gate flops} $groups {
    set xs 0.0
    set ys 0.0
    foreach flop $flops {
      set xs [expr {$xs + [lindex $flop 0]}]
      set ys [expr {$ys + [lindex $flop 1]}]
    }
    lappend middles [list [expr {$xs / [llength $flops]}] [expr {$ys / [llength $flops]}] $gate]
  }
  set order {}
  foreach gate [snake $middles $band up] {
    lappend order {*}[snake [dict get $groups $gate] $band up]
  }

  set lengths {}
  set count [llength $order]
  set chains [llength $clk_chains]
  for {set c 0} {$c < $chains} {incr c} {
    set part [lrange $order [expr {$c * $count / $chains}] [expr {($c + 1) * $count / $chains - 1}]]
    lappend lengths [stitch_chain [lindex $clk_chains $c] $part $in_port $out_port $sync_first]
  }
  lappend lengths [stitch_chain $ring_chain [snake $ring_flops $band up] $in_port $out_port $sync_first]
  puts "scan: chains [join $clk_chains {, }] and $ring_chain of [join $lengths {, }] flops"
}

# The clock gate that drives a net, or none.
proc driving_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The name of the clock gate that drives a net, or the net's where none does.
proc clock_gate {net} {
  set gate [driving_gate $net]
  return [expr {$gate eq "" ? [$net getName] : [$gate getName]}]
}

# The clock net above any clock gates.
proc clock_root {net} {
  while {[set gate [driving_gate $net]] ne ""} {
    set net [[$gate findITerm CLK] getNet]
  }
  return [$net getName]
}

# One chain through the flops in the given order, moved so that it does not
# end on a synchronizer's first stage.
proc stitch_chain {chain order in_port out_port sync_first} {
  set last [expr {[llength $order] - 1}]
  for {set k $last} {$k >= 0} {incr k -1} {
    if {$sync_first eq "" || ![string match $sync_first [[lindex $order $k] getName]]} break
  }
  if {$k < 0} {
    error "scan: chain $chain holds only synchronizer first stages"
  }
  set keep [lindex $order $k]
  set order [lreplace $order $k $k [lindex $order $last]]
  set order [lreplace $order $last $last $keep]

  set net [port_net "$in_port\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }
  tie_off_port "$out_port\[$chain\]" $net
  return [llength $order]
}

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of every gate that it infers low. Scan
# insertion joins them to test_mode, so that test mode opens every gate, also
# where the RTL's enable leaves test_mode out (the pilot buffer's rows and
# the detector's registers, whose chains did not shift). A tie cell left
# without a load goes.
proc top_gate_test_enables {test_port} {
  set block [ord::get_db_block]
  set test_net [port_net $test_port]
  set joined 0
  set ties {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} continue
      dict set ties [[$driver getInst] getName] $net
      $pin disconnect
    }
    $pin connect $test_net
    incr joined
  }
  dict for {name net} $ties {
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [$block findInst $name]
      odb::dbNet_destroy $net
    }
  }
  puts "scan: test enables of $joined clock gates joined to $test_port"
}
