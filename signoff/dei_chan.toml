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

# A chain hop crosses a whole partition, so each side keeps 3.0 ns inside.
[[timing.port]]
name = ["dn_in_*", "up_in_*", "dn_out_*", "up_out_*"]
modes = ["func"]
input_ns = [0.0, 3.734]
output_ns = [0.0, 3.734]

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

# CLOCK-DOMAIN CROSSINGS
# The lane FIFO's Gray pointers and the channel enable reach the lane
# domain through two-stage synchronizers (the plan, Lane receiver).
[[crossing]]
scheme = "synchroniser"
from = ["u_transport.u_down_stage.p_enable", "u_transport.u_lane_fifo.read_gray"]
reason = "Gray-coded FIFO read pointer and the channel enable, each through two flip-flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_transport.u_lane_fifo.write_gray"]
stages = 3
reason = "Gray-coded FIFO write pointer, through three flip-flops so that the pointer that a lane reset clears reaches the read side no earlier than the lane reset's own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_transport.u_lane_decode.pixel_toggle"]
reason = "pixel toggle for the no-pixel timer, which flips at most once per lane cycle (13.5 ns) and is sampled every 6.7 ns core cycle, so every change is seen, a cycle late at most under metastability; the core detects a change with one more flop, and the timer only needs some change within its 8192 cycles"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane_rst_n"]
modes = ["func"]
reason = "core_rst_n is asserted asynchronously in both domains and released through a reset synchronizer in each; lane_rst_n is asserted asynchronously in the lane domain, and in the core domain passes a two-stage synchronizer whose output clears the lane FIFO's read side and the line assembly synchronously, on the same edge"

[[crossing]]
scheme = "qualified"
from = ["u_transport.u_lane_fifo.entries"]
to = ["u_transport.u_lane_fifo.head_data"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_transport.p_width", "u_transport.p_height"]
to = ["u_transport.u_lane_decode.enabled_width", "u_transport.u_lane_decode.enabled_height", "u_transport.u_lane_decode.field_width", "u_transport.u_lane_decode.field_height"]
reason = "W and H as read at the enable, steady from one core cycle after p_enable rises until its next rise; the lane side loads them only in the cycle in which its synchronized enable rises"
