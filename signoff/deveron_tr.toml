include = "signoff/deveron_tr.limits.toml"
design = "designs/deveron_tr.json"
patience = 4

[files]
synth = "build/deveron_tr/results/asap7/deveron_tr/base/1_2_yosys.v"
odb = "build/deveron_tr/results/asap7/deveron_tr/base/6_final.odb"
gds = "build/deveron_tr/results/asap7/deveron_tr/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "deveron_lane"
lef = "build/deveron_lane/results/asap7/deveron_lane/base/deveron_lane.lef"
gds = "build/deveron_lane/results/asap7/deveron_lane/base/6_final.gds"
lib = { slow = "build/deveron_lane/results/asap7/deveron_lane/base/deveron_lane_slow.lib", typical = "build/deveron_lane/results/asap7/deveron_lane/base/deveron_lane_typical.lib", fast = "build/deveron_lane/results/asap7/deveron_lane/base/deveron_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/deveron_tr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/deveron_tr.shift.sdc"]

# POWER
# The workload run clocks the ring at 2 ns to save simulated time; for power
# it runs at the function mode's 10 ns.
[power]
workload = "test=workload +ring_ns=10"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk.u_rst_sync.meta", "u_clk.u_rst_sync.stable"]
reason = "rst_n is asserted asynchronously and released through the clock unit's two-stage synchronizer (Deveron-TR interface specification, Clocks and resets)"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_clk.u_ring_rst_sync.meta", "u_clk.u_ring_rst_sync.stable"]
reason = "ring_rst_n is asserted asynchronously and released through its own synchronizer in the ring_clk domain (Deveron-TR interface specification, Clocks and resets)"

[[crossing]]
scheme = "reset"
from = ["u_clk.u_ring_rst_sync.stable"]
reason = "the clk side keeps a copy of the ring reset through a plain two-flop clk synchronizer, fed through the reset synchronizer's test bypass, which is static in function. The copy asserts and releases on clk edges, and the request toggle passes one flop more, so the copy is always seen first. While the copy is asserted the clk side follows the request toggle and writes nothing (Deveron-TR interface specification, Ring)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req_toggle", "u_set.ack_toggle", "u_set.result"]
reason = "the ring write's request and acknowledge toggles and the write result cross through synchronizers; the result settles one clk cycle before the acknowledge toggle (Deveron-TR interface specification, Ring)"

[[crossing]]
scheme = "qualified"
from = ["u_ring.write_data", "u_ring.write_addr"]
reason = "the ring node holds a write's address and data unchanged from before the request toggle flips until the acknowledge returns, and the clk side loads them only on the synchronized toggle's change (Deveron-TR interface specification, Ring)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties the top's own scan outputs low"

# PORTS the specification leaves to the project, as constraints/deveron_tr.func.sdc sets them
[[timing.port]]
name = ["scan_in[40]"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out[40]"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["div_sync_i", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.33]

[[timing.port]]
name = ["div_phase_o*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.33]

[[timing.port]]
name = ["test_mode", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
