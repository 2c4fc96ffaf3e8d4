yosys -import

# Wrap the stock script's one dfflibmap call, so that clockgate turns the
# enable flops into clock gates before they are mapped.
rename dfflibmap stock_dfflibmap

proc dfflibmap {args} {
  log_cmd clockgate -pos {*}$::env(CLOCK_GATE_CELL) -tie_lo $::env(CLOCK_GATE_TIE_LOW) \
    -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  stock_dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
