# WIRES
# The platform estimates clock wires at 51 ohm/um; the tree is sized on M5's
# 19 ohm/um.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would put the sixteen macros on a tree of their own and
# clock them well before the registers around them. Their clock pins leave the
# netlist here and are hung on the register tree after it (clock.tcl).
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] != "fakeram_256x128" } {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::macro_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::info FLW 910 "[llength $::macro_clock_pins] macro clock pins taken off the tree"

# LANE CLOCK PINS
# Each lane's view carries its own tree's latency, and the tree builder
# delayed every register of the top by it with chains of delay buffers, up to
# 1.2 ns at the slow corner (run top-13). The lanes' clock pins leave the
# netlist too and are hung on the top's tree after it (clock.tcl).
set ::lane_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] != "deveron_lane" } {
    continue
  }
  foreach pin {clk clk_div2} {
    set iterm [$inst findITerm $pin]
    lappend ::lane_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 912 "[llength $::lane_clock_pins] lane clock pins taken off the tree"

# CLOCK UNIT GATES
# The RTL's gate cell is the smallest. At the root of each tree it drove its
# first buffer with a 364 ps edge at the slow corner (run top-9). The tree
# builder moves every clock gate to the middle of its registers, and took
# these three up to 190 um from the clk pin, to the middle of the die and the
# compactor, so that the pin reached them through 373 ps of wire buffers and
# a tree of their own (run top-19). They are held where the placement put
# them, beside the pin.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach name {u_clk.u_gate_clk.u_icg u_clk.u_gate_div2.u_icg u_clk.u_gate_div4.u_icg} {
  set gate [[ord::get_db_block] findInst $name]
  $gate swapMaster $gate_master
}

# LOAD-ENABLE GATES
# Synthesis maps each load enable to the smallest gate, which took 66 ps at
# the slow corner to drive its own small tree (trial top-39a: a north-strip
# bank register of lane B0 was the latest clk register at 747.8 ps, behind
# such a gate). They take the three-drive gate of the same flavour.
set load_gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
set load_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "ICGx1_ASAP7_75t_R" } {
    $inst swapMaster $load_gate_master
    incr load_gates
  }
}
utl::info FLW 917 "$load_gates load-enable gates take ICGx3_ASAP7_75t_R"
detailed_placement
foreach name {u_clk.u_gate_clk.u_icg u_clk.u_gate_div2.u_icg u_clk.u_gate_div4.u_icg} {
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
