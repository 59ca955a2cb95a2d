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

# CLOCK-DOMAIN CROSSINGS
# APB accesses cross by a four-phase handshake; request and acknowledge,
# and the interrupt level, pass two-stage synchronizers (the interface
# specification, Registers).
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_port.request", "u_regs.core_ack", "u_regs.irq_level"]
reason = "four-phase APB handshake and the interrupt level, each through two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb_port.request_addr", "u_apb_port.request_strb", "u_apb_port.request_wdata", "u_apb_port.request_write", "u_regs.core_rdata"]
reason = "request and read data held steady while the synchronized request or acknowledge selects them"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane*_rst_n"]
to = ["u_chan*.core_rst_n", "u_chan*.lane_rst_n"]
reason = "each partition synchronizes its resets in its own domains, which its own sign-off checks"

[[crossing]]
scheme = "synchroniser"
from = ["apb_rst_n"]
to = ["u_apb_running_sync.meta"]
modes = ["func"]
reason = "the APB reset's core side: two flip-flops whose output clears the handshake on a core clock edge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n", "u_core_reset.release_n"]
modes = ["func"]
reason = "asserted asynchronously in its own domain and released through a synchronizer there; the core reset indication reaches the APB side the same way"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_chan*.scan_in"]
reason = "scan data, shifted only with scan_en high; held off in functional mode"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_awsize", "axi_awburst", "axi_arsize", "axi_arburst"]
reason = "every burst is INCR of 32-byte beats (interface specification, AXI4 manager)"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
         "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]",
         "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]",
         "axi_awlen[1]", "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "every burst is aligned to 32 bytes, a write burst is one or two beats and a read burst at most 16 (interface specification, AXI4 manager)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are words; a transfer starts on PSEL, in its setup phase, so PENABLE is not needed to find it"
