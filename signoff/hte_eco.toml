include = ["signoff/hte.limits.toml", "signoff/hte_power_sources.toml", "signoff/hte_eco_frozen.toml"]
# Release 1.2, the retry-timer and pick ECO on the routed top of release 1.0, with the ECO'd lane
# The constraint audit of the functional mode at SS ran past its 60 minutes on top-route-k (patience 3).
patience = 6
design = "designs/hte_eco.json"

# The ECO's build folders; a trial layout is signed off with -D eco=FOLDER or -D lane_eco=FOLDER
[vars]
eco = "build/hte_eco"
lane_eco = "build/hte_lane_eco"

# The synthesized netlist of the patched RTL, so that equivalence is proved against the change
[files]
synth = "$eco/1_synth.v"
def = "$eco/7_final.def"
gds = "$eco/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hte_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hte_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "hte_lane"
lef = "$lane_eco/views/hte_lane.lef"
gds = "$lane_eco/7_final.gds"
lib = { slow = "$lane_eco/views/hte_lane_ss.lib", typical = "$lane_eco/views/hte_lane_tt.lib", fast = "$lane_eco/views/hte_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous reset pins, each synchronized at the west end before use"

[[crossing]]
scheme = "synchroniser"
from = ["core_ready", "u_apb.request", "u_regs.apb_ack", "u_regs.irq"]
reason = "single-bit levels of the APB handshake, the core-ready flag and the interrupt, each through a two-flop hte_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_wdata", "u_apb.request_addr"]
to = ["u_regs.access_write", "u_regs.access_wdata", "u_regs.access_addr"]
reason = "held stable by the APB slave until the acknowledge returns, and taken by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.apb_rdata"]
to = ["u_apb.apb_prdata"]
reason = "held stable by the register file until the request falls, and taken by the slave only on the synchronized acknowledge"

# Scan ports, both modes
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Shift mode keeps the functional budgets
[[timing.port]]
name = ["req*", "res*"]
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["rpl_*"]
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["sol_*"]
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["rel_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
