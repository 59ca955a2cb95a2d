include = "signoff/dei_chan.limits.toml"
design = "designs/dei_chan.json"
patience = 4

[files]
synth = "build/dei_chan/synth.v"
def = "build/dei_chan/final/dei_chan.def"
gds = "build/dei_chan/final/dei_chan.gds"

[[mode]]
name = "func"
sdc = ["constraints/dei_chan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dei_chan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan"

[decks]
extra_rules = false

# PORT BUDGETS
# The partition's share of each path that crosses its edge; the top's
# constraints give the rest (the plan, Clocks and port budgets).
[[timing.port]]
name = "lane_data*"
modes = ["func"]
input_ns = [1.6, 11.268]
against = "pin"

[[timing.port]]
name = "up_stall"
modes = ["func"]
input_ns = [0.0, 3.734]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.734]
output_ns = [0.0, 4.734]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20
