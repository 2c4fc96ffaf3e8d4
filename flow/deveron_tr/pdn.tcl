source $::env(SCRIPTS_DIR)/util.tcl

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails on M1 and M2 in the top's rows, straps on M7 to M9 over the whole block.
# The chip grid feeds the M9 straps.
#
# The M7 straps keep out of column 1's gaps between lane and macro. There the
# top's vertical wires pass the row on M3, M5 and M7 in 3 um, beside the
# macros' pin stacks; at a pitch of 10.272 um and an offset of 2.3 um (run
# top-52) a VDD strap stood in column 1's east gap and took about ten of its
# M7 tracks, and 260 of the global route's 295 overflow were steps on M6
# into lanes S1 and A1 just inside their edges, 184 at the east edge and 76
# at the west. The detailed route followed them into the lanes' obstruction.
# At 10.152 um and 3.76 um both of column 1's gaps are clear; column 0's
# east gap and column 2's west gap still hold straps, as in top-52, where
# the route overflowed little. The eleventh pair
# stands just inside the notch's east edge (104.33 um), where the spine's
# and the lower channel's rails end: VSS at 105.01 to 105.55 um, 0.38 um
# clear of the sample port's pins, which reach 0.3 um into the die from
# that edge on M4 and M6, and VDD at 106.10 to 106.64 um. At a pitch of
# 10.8 um the nearest VDD strap had stood 6.5 um from the rails' ends, and
# two clock buffers there read 3.67% of static drop in run top-28's
# sign-off, against 2.5%; with the VSS strap's stacks on the pins (run
# top-51), every fourth VSS rail there lost its stack. The last pair stands
# 2.5 um from the die's east edge, the first 3.4 um from its west edge.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.152 -offset 3.76
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

# Cut pitches above M6 keep the via arrays apart by the deck's spacing, which
# is wider than the technology LEF's. The rails' connect to the M7 straps
# stacks through V6 as well: without a cut pitch its V6 arrays stood 34 nm
# apart across each strap, against the deck's 45 nm, which gave 25,717 V6
# spacing markers in run top-28's sign-off.
#
# The stack from a rail to an M7 strap is two cuts wide from V2 to V4, so
# that its fill on M3 to M5 is about 0.1 um wide, not the strap's 0.52 um:
# the signal wires on M3 cross the straps' shadow between the stacks. On run
# top-52, with stacks as wide as the strap, the detailed route left 228 M3
# shorts between signals and these stacks in the spine's south end, and the
# wires to the east edge's pins passed the M5 and M6 fill of the stacks
# under the last VDD strap. That run read 1.69% of static drop on VSS and
# 1.13% on VDD, against 2.5%.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078} -max_columns 2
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
