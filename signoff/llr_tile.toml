include = "signoff/llr_tile.limits.toml"
design = "design.json"

# the layout's folder; another may be named with -D stage=FOLDER
[vars]
stage = "build/tile"

[files]
synth = "build/syn/llr_tile/llr_tile.v"
def = "$stage/final.def"
gds = "$stage/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/llr_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llr_tile.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "llr_port"
lef = "build/port/llr_port.lef"
gds = "build/port/final.gds"
lib = { slow = "build/port/llr_port_ss.lib", typical = "build/port/llr_port_tt.lib", fast = "build/port/llr_port_ff.lib" }

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and are stitched into chains after the first placement; the RTL declares the chain ports, joins the partitions' chains to tile ports 0 to 35 and holds the tile's own outputs low until then"

# register port bits that no register reads
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "byte address bits 1:0 are ignored, and no writable register has a field in bits 15:12 or 31:28 (Mariazell-LLR ports and registers, section Register map)"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "pcs*_rst_n"]
modes = ["func"]
reason = "raw reset pins, each synchronized in every domain that it resets"

# link state
[[crossing]]
scheme = "synchroniser"
from = ["pcs*_rx_link_up"]
to = ["u_clock_control.gen_link_up*"]
reason = "PCS link level, synchronized on the ungated core branch; the partition takes it in its own pcs_clk"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level*", "u_register_block.done_level*", "u_register_block.core_alive*"]
reason = "four-phase request and done levels, and the core side's level that is low from a core reset until 28 cycles after its release"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_write*", "u_register_port.held_address*", "u_register_port.held_wdata*"]
reason = "held from before the request level rises until done returns"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.answer_rdata*", "u_register_block.answer_error*"]
reason = "held from before the done level rises until the request falls"

# hand-off views, committed by make handoff-views and written again by make handoff
[[rebuilt]]
committed = "views/llr_tile/*.lef"
built = "build/handoff/llr_tile/*.lef"

[[rebuilt]]
committed = "views/llr_tile/*.lib"
built = "build/handoff/llr_tile/*.lib"

[[rebuilt]]
committed = "views/llr_tile/*.sdc"
built = "build/handoff/llr_tile/*.sdc"
