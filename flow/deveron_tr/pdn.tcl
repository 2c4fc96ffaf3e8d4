source $::env(SCRIPTS_DIR)/util.tcl

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails on M1 and M2 in the top's rows, straps on M7 to M9 over the whole block.
# The chip grid feeds the M9 straps.
#
# The M7 straps keep out of the 3 um gaps between lanes and macros. There the
# top's vertical wires pass a row on M3, M5 and M7 beside the macros' pin
# stacks, and where the gaps' tracks run out the global route steps on M6
# into the lanes, whose obstruction the detailed route then breaks. At a
# pitch of 10.272 um and an offset of 2.3 um (run top-52) straps stood in
# three gaps, a VDD strap in column 1's east gap among them, and 260 of the
# route's 295 overflow were such steps into lanes S1 and A1; at 10.152 um
# and 3.76 um column 2's west gap held a pair, the straps stood just inside
# column 1's lanes, and the steps went deeper (trial top-53a, 405). At a
# tenth of the column pitch (10.44 um) the straps stand alike in every
# column, and at an offset of 4.17 um each stands at least 0.75 um from
# every gap. The pair nearest the notch's east edge (104.33 um), where the
# spine's and the lower channel's rails end, then stands 4.0 um (VSS) and
# 5.1 um (VDD) inside it: a rail's end fed from one side at 5.1 um drops
# about as much as a rail midway between two straps 10.44 um apart. At a
# pitch of 10.8 um the nearest VDD strap had stood 6.5 um from those ends,
# and two clock buffers there read 3.67% of static drop in run top-28's
# sign-off, against 2.5%. The last pair stands 3.9 um from the die's east
# edge, the first 3.9 um from its west edge.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.44 -offset 4.17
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
