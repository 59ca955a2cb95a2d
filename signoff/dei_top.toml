include = "signoff/dei_top.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/dei_top/synth.v"
def = "build/dei_top/final/dei_top.def"
gds = "build/dei_top/final/dei_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/dei_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dei_top_shift.sdc"]

[[macro]]
name = "dei_chan"
lef = "build/dei_chan/views/dei_chan.lef"
gds = "build/dei_chan/final/dei_chan.gds"
lib = { slow = "build/dei_chan/views/dei_chan_slow.lib", typical = "build/dei_chan/views/dei_chan_typ.lib", fast = "build/dei_chan/views/dei_chan_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan"

[decks]
extra_rules = false

# SCAN PORTS IN FUNCTIONAL MODE
# Scan inputs and outputs stay constrained in func, so that no endpoint is
# left without a budget; half a core period is given to the outside.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.367]
output_ns = [0.0, 3.367]
