include = "signoff/hte_lane.limits.toml"
design = "designs/hte_lane.json"

[files]
synth = "build/hte_lane/1_synth.v"
def = "build/hte_lane/6_final.def"
gds = "build/hte_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hte_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hte_lane_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# Port budgets derived from the top's in the specification (section "Lane port budgets")
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["req_*", "res_*"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
