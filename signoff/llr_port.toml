include = "signoff/llr_port.limits.toml"
design = "designs/llr_port.json"

[files]
synth = "build/syn/llr_port/llr_port.v"
def = "build/port/final.def"
gds = "build/port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/llr_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llr_port.shift.sdc"]

# port budgets: the tile's, plus the top's share between tile pin and partition pin
[[timing.port]]
name = "xbar_*"
modes = ["func"]
input_ns = [0.0, 0.672]
output_ns = [0.0, 0.672]

[[timing.port]]
name = "pcs_rx_*"
modes = ["func"]
input_ns = [0.0, 0.610]
against = "pin"

[[timing.port]]
name = "pcs_tx_*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.680]
against = "pin"

[[timing.port]]
name = "pcs_rst_n"
modes = ["func"]
input_ns = [0.0, 0.600]
against = "pin"

[[timing.port]]
name = "store_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "free_total"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "port_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "fifo_busy"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
optional = true

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and are stitched into chains after the first placement, between the chain ports that the RTL declares and holds low until then"

# clock-crossing FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["*.write_gray*", "*.read_gray*"]
reason = "Gray-coded FIFO pointers, one bit changes per step. A reset clears a pointer only from the hold, two cycles of its own clock after the hold is launched, and the acknowledge rises two cycles after the clear. With every crossing path bounded at one core period (941 ps) and up to 80 ps of skew between the launching flops, the hold reaches the other side at least 861 ps before the jump to 0, and the jump at least 861 ps before the acknowledge, so the other side is holding, and neither reads nor writes, while the jump passes"

[[crossing]]
scheme = "synchroniser"
from = ["*.write_hold*", "*.write_ack*", "*.read_hold*", "*.read_ack*"]
reason = "reset hand-over levels of each FIFO, independent bits"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.episode_gray*"]
reason = "Gray-coded episode number, one bit changes per episode, and episodes start at least two core cycles apart"

[[crossing]]
scheme = "qualified"
from = ["*.memory*"]
reason = "FIFO words are written a full pointer synchronization before the other side may read them"

# hand-off views, committed by make handoff-views and written again by make handoff
[[rebuilt]]
committed = "views/llr_port/*.lef"
built = "build/handoff/llr_port/*.lef"

[[rebuilt]]
committed = "views/llr_port/*.lib"
built = "build/handoff/llr_port/*.lib"

[[rebuilt]]
committed = "views/llr_port/*.sdc"
built = "build/handoff/llr_port/*.sdc"
