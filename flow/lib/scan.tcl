proc scan_twins {} {
  set twins {}
  foreach pair $::env(SCAN_CELLS) {
    lassign [split $pair :] plain scan
    dict set twins $plain $scan
  }
  return $twins
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The net on an output pin, made if the pin drives nothing yet.
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# SWAP
# Every plain flop becomes its RVT scan twin, with the same name and nets and
# SE on the scan enable. Scan flops have no reset pin, so
# a flop with an asynchronous reset stops the run.
proc scan_swap {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set twins [scan_twins]
  set enable_net [port_net $scan_enable]
  set swapped 0

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $master]} {
      error "scan: $master at [$inst getName] has an asynchronous reset"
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
  puts "scan: $swapped flops swapped for scan flops"
  return $swapped
}

# STITCH
# SDFH has only QN, so the data inverts at every link of a chain.
# The lane is cut into as many strips as chains, by x, with equal counts.
# Each chain runs down the west half of its strip and back up the east half,
# in bands that alternate direction, so that it starts and ends at the north
# edge. A chain never ends on a synchronizer's first stage.
proc scan_stitch {chains in_port out_port sync_first {band 2.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set flops {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $inst]
  }
  set flops [lsort -real -index 0 $flops]
  set count [llength $flops]

  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $count / $chains}] \
      [expr {($chain + 1) * $count / $chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order [concat \
      [snake [lrange $strip 0 [expr {$half - 1}]] $band down] \
      [snake [lrange $strip $half end] $band up]]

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
    lappend lengths [llength $order]
  }
  puts "scan: $chains chains of [join $lengths {, }] flops"
  return $lengths
}

# The flops in bands of the given height, banded from north to south (down)
# or south to north (up), each band sorted by x the other way from the last.
proc snake {flops band direction} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {int(floor([lindex $flop 1] / $band))}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$direction eq "down"} {
    set keys [lreverse $keys]
  }
  set order {}
  set ascending 1
  foreach key $keys {
    set row [lsort -real -index 0 [dict get $bands $key]]
    if {!$ascending} {
      set row [lreverse $row]
    }
    foreach flop $row {
      lappend order [lindex $flop 2]
    }
    set ascending [expr {!$ascending}]
  }
  return $order
}

# The RTL ties the scan outputs low. The port leaves its tie and takes the
# chain's last net, and a tie cell left driving nothing is removed.
proc tie_off_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set driver [[lindex [$old getITerms] 0] getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# TRACE
# Each chain followed from its scan input through buffers and inverters, as
# a dict: flops (instance names in order), end (the port reached or a
# reason), forks (nets that reach more than one SI).
proc scan_trace {in_port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $in_port] getNet]
  set flops {}
  set forks {}
  set end "no net"
  set seen {}
  while {$net ne "NULL"} {
    lassign [net_reach $net] scan_inputs ports
    if {[llength $scan_inputs] > 1} {
      lappend forks [$net getName]
    }
    if {[llength $scan_inputs] == 0} {
      set end [expr {[llength $ports] ? [join $ports] : "dangling at [$net getName]"}]
      break
    }
    set inst [lindex $scan_inputs 0]
    if {[dict exists $seen [$inst getName]]} {
      set end "loop at [$inst getName]"
      break
    }
    dict set seen [$inst getName] 1
    lappend flops [$inst getName]
    set net [[$inst findITerm QN] getNet]
  }
  return [dict create flops $flops end $end forks $forks]
}

# The scan flops whose SI the net reaches, and the ports it reaches, through
# single-input buffers and inverters.
proc net_reach {net} {
  set scan_inputs {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst]} {
        if {$pin eq "SI"} {
          lappend scan_inputs $inst
        }
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return [list $scan_inputs $ports]
}
