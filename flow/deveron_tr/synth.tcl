yosys -import

# The modules in SYNTH_OWN_LEVELS keep a level of their own, so that ABC maps
# each of them, and the flat rest, against its own longest path.
rename hierarchy stock_hierarchy

proc hierarchy {args} {
  stock_hierarchy {*}$args
  foreach module $::env(SYNTH_OWN_LEVELS) {
    log_cmd setattr -mod -set keep_hierarchy 1 $module
  }
}

source $::env(PROJECT_ROOT)/flow/lib/synth.tcl
