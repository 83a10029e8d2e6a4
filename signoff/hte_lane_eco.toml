include = ["signoff/hte_lane.limits.toml", "signoff/hte_lane_eco_frozen.toml"]
# Release 1.2, the glean port ECO on the routed lane of release 1.0
design = "designs/hte_lane_eco.json"

# The ECO's build folder; a trial layout is signed off with -D lane_eco=FOLDER
[vars]
lane_eco = "build/hte_lane_eco"

# The synthesized netlist of the patched RTL, so that equivalence is proved against the change
[files]
synth = "$lane_eco/1_synth.v"
def = "$lane_eco/7_final.def"
gds = "$lane_eco/7_final.gds"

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
