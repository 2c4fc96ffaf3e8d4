include = "signoff/deveron_lane.limits.toml"
design = "designs/deveron_lane.json"

[files]
synth = "build/deveron_lane/results/asap7/deveron_lane/base/1_2_yosys.v"
odb = "build/deveron_lane/results/asap7/deveron_lane/base/6_final.odb"
gds = "build/deveron_lane/results/asap7/deveron_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/deveron_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/deveron_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# CROSSINGS
# Both come from the top's clk tree: clk_div2 is clk passed by a clock gate on
# every second cycle, so each of its edges is a clk edge and the two keep a
# fixed phase.
[[crossing]]
scheme = "other"
from = ["hold_valid_q", "rst_n", "valid_q[7]"]
to = ["sym_o", "sym_valid_o"]
reason = "clk_div2 edges are clk edges at a fixed phase; the valid bits and the synchronous reset reach the output register as single-cycle clk paths, timed so in the constraints"

[[crossing]]
scheme = "other"
from = ["hold_q", "result_q"]
to = ["sym_o"]
reason = "clk_div2 edges are clk edges at a fixed phase; the output register takes the two clk cycles' results as single-cycle clk paths, timed so in the constraints"

# PORTS, from the lane's budgets in constraints/deveron_lane.func.sdc
[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.15, 0.34]

[[timing.port]]
name = "bank_i"
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = ["bcast_i*", "offset_i*", "valid_i"]
modes = ["func"]
input_ns = [0.0, 0.675]

[[timing.port]]
name = ["rst_n", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.575]

[[timing.port]]
name = ["test_mode", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "sym_*"
modes = ["func"]
output_ns = [0.0, 1.48]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.62]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
