include = "signoff/dei_top.limits.toml"
design = "designs/dei_top_eco.json"
patience = 6

[files]
synth = "build/dei_top_eco/synth.v"
def = "build/dei_top_eco/final/dei_top.def"
gds = "build/dei_top_eco/final/dei_top.gds"

# RELEASE 1.2 ECO
# The ECO starts from release 1.1's final top layout and keeps its ports,
# pins, outline, placement and clock tree.
[frozen]
start = "build/dei_top/final/dei_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_regs.irq_status[12]$_DFF_PP0_", "u_regs.irq_status[13]$_DFF_PP0_",
    "u_regs.irq_status[14]$_DFF_PP0_", "u_regs.irq_status[15]$_DFF_PP0_",
    "u_regs.irq_enable[12]$_DFFE_PP0P_", "u_regs.irq_enable[13]$_DFFE_PP0P_",
    "u_regs.irq_enable[14]$_DFFE_PP0P_", "u_regs.irq_enable[15]$_DFFE_PP0P_",
    "_25146_", "_25147_", "_25149_", "_25150_", "_25152_", "_25153_", "_25154_", "_25155_",
    "_25157_", "_25158_", "_25159_", "_25160_", "_25162_", "_25163_", "_25164_", "_31302_",
    "_31303_", "_31304_", "_31305_", "_31306_", "_31307_", "_31308_", "_31309_", "_36788_",
    "_36789_", "_36790_", "_36791_", "_37358_", "_37359_", "_37360_", "_37361_", "_38384_",
    "_38385_", "_38387_", "_38388_", "_38391_", "fanout11619"
]
reason = "the eight new flip-flops of IRQ_STATUS and IRQ_ENABLE bits [15:12] join ungated clock leaves of the present bits; the other names are the gates of the old report, interrupt and level cones that drive nothing once the new cones are in (with one fanout buffer of them), swept by the ECO"

# Goals of the ECO plan (plan, Release 1.2: the aborted-field interrupt as
# an ECO, Cells expected).
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 50

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400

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
scheme = "reset"
from = ["core_rst_n", "apb_rst_n", "u_core_reset.release_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a synchronizer in each domain; the core reset indication reaches the APB side the same way"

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
