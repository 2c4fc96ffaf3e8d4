source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {what} {
  global failures
  lappend failures $what
  puts "FAIL $what"
}

# CONSTRAINTS
# One SDC a session, as constraints add up. Every warning or error while
# reading it counts, an unmatched name among them.
utl::teeStringBegin
set read_failed [catch {read_sdc $::env(CHECK_SDC)} message]
set text [utl::teeStringEnd]
if {$read_failed} {
  fail "constraints: $message"
}
foreach line [split $text "\n"] {
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-\d+\]} $line]} {
    fail "constraints: $line"
  }
}

estimate_parasitics -placement

# Unclocked registers, unconstrained endpoints, ports without a delay,
# combinational loops. OpenSTA passes no clock edge through an ICG whose
# enable is held at 1, so the case analysis on the ports in CHECK_FREE (test
# mode, which opens every gate) is lifted first. Without that, the registers
# behind the gates would read as unclocked in shift mode.
if {[info exists ::env(CHECK_FREE)]} {
  foreach port $::env(CHECK_FREE) {
    unset_case_analysis [get_ports $port]
  }
}
set findings [sta::check_timing_cmd 1 1 1 1 1 1 1]
foreach finding $findings {
  fail "check_setup: [lindex $finding 0] [lrange $finding 1 5]"
}

# MACROS
# Inside the core, on the placement grid, fixed, and apart from each other.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % [[ord::get_db_tech] getManufacturingGrid] != 0 ||
      [$box yMin] % [[ord::get_db_tech] getManufacturingGrid] != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "checks: [llength $macros] macros"

# SUPPLIES
# Every supply pin of every instance on a supply net of its kind, and each
# net's grid joined to its pins.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {[incr loose] <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$loose > 10} {
  fail "[expr {$loose - 10}] more supply pins are not on a supply net"
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {![llength [$net getBTerms]]} {
    fail "supply [$net getName] has no pins"
  }
  if {![check_power_grid -net [$net getName] -floorplanning]} {
    fail "supply [$net getName]: check_power_grid finds unconnected grid"
  }
}

if {[llength $failures]} {
  puts "checks: [llength $failures] failures on $::env(CHECK_SDC)"
  exit 1
}
puts "checks: clean on $::env(CHECK_SDC)"
