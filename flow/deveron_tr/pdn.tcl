source $::env(SCRIPTS_DIR)/util.tcl

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails on M1 and M2 in the top's rows, straps on M7 to M9 over the whole block.
# The chip grid feeds the M9 straps.
#
# The M7 pitch puts a strap pair just inside the notch's east edge (104.33
# um), where the spine's and the lower channel's rails end: at a pitch of
# 10.8 um the nearest VDD strap stood 6.5 um from the rails' ends, and two
# clock buffers there read 3.67% of static drop in run top-28's sign-off,
# against 2.5%. At 10.272 um the eleventh pair stands at 104.75 um (VSS) and
# 105.84 um (VDD), and the first stays at the die's west edge. The sample
# port's pins reach 0.3 um into the die from that edge on M4 and M6, 0.43 um
# apart; with the VSS strap at 104.45 um its via stacks met them, and the
# grid left out the stack on every fourth VSS rail (26.73 and 28.89 um among
# them), whose current then ran 10 um along the rail to the next strap: run
# top-51 read 2.68% on VSS at clkbuf_4_4_0_clk_g on the rail at 28.89 um,
# twice the drop of the rails beside it. The offset of 2.3 um keeps the
# stacks 0.12 um clear of the pins.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.272 -offset 2.3
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

# Cut pitches above M6 keep the via arrays apart by the deck's spacing, which
# is wider than the technology LEF's. The rails' connect to the M7 straps
# stacks through V6 as well: without a cut pitch its V6 arrays stood 34 nm
# apart across each strap, against the deck's 45 nm, which gave 25,717 V6
# spacing markers in run top-28's sign-off.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# LANES
# The lane's supply pins are its M6 straps; the top's M7 straps land on them.
define_pdn_grid -macro -cells deveron_lane -name lane -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.078 0.078}

# COEFFICIENT MACROS
# The macro's supply is its M4 stripes. An M5 and M6 grid over each macro
# reaches them and meets the top's M7 straps.
define_pdn_grid -macro -cells fakeram_256x128 -name ram -voltage_domains CORE \
  -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid ram -layer M5 -width 0.12 -spacing 0.12 -pitch 2.4 -offset 1.2
add_pdn_stripe -grid ram -layer M6 -width 0.288 -spacing 0.288 -pitch 5.76 -offset 1.5
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}
add_pdn_connect -grid ram -layers {M6 M7} -cut_pitch {0.078 0.078}
