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
