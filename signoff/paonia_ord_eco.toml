include = ["signoff/paonia_ord.limits.toml", "flow/paonia_ord/power_sources.toml"]
design = "designs/paonia_ord_eco.json"

[files]
synth = "build/paonia_ord/synth/paonia_ord.v"
def = "build/eco/paonia_ord/final/paonia_ord.def"
gds = "build/eco/paonia_ord/final/paonia_ord.gds"

# THE TOP WITH THE ECO TILE
# The top's own layout is release 1.1's, and only the tile's views and GDS are new. The top's patch passes
# its WINDOW_SLOTS to the tiles, which leaves its netlist unchanged at 64 slots. The start is the
# release's netlist, because sign-off refuses a start layout equal to the final one, which an unchanged
# top is. make eco-top-unchanged holds the DEF, netlist and parasitics to release 1.1's byte for byte.
[frozen]
start = "build/paonia_ord/final/paonia_ord.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the ECO changes the tile's logic alone and the top's only at other window depths, and the tile keeps its pins and outline, so the top's netlist and clock tree stand"

[[mode]]
name = "func"
sdc = ["constraints/paonia_ord_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/paonia_ord_shift.sdc"]

# Shift mode keeps the functional port budgets
[[timing.port]]
name = "cpl*"
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "disp_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rel*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan ports and the clock and reset pins
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"

[[macro]]
name = "ord_tile"
lef = "build/eco/ord_tile/views/ord_tile.lef"
gds = "build/eco/ord_tile/final/ord_tile.gds"
lib = { slow = "build/eco/ord_tile/views/ord_tile_SS.lib", typical = "build/eco/ord_tile/views/ord_tile_TT.lib", fast = "build/eco/ord_tile/views/ord_tile_FF.lib" }
report = "build/signoff/ord_tile_eco/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after placement"

# CLOCK CROSSINGS
# The top's register handshake, between the ring master's node (clk_ring) and the top's registers (clk_core)
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_master.u_node.request", "u_top_regs.ack"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer in the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.u_node.data", "u_ring_master.u_node.header"]
to = ["u_top_regs.access_wdata", "u_top_regs.access_addr", "u_top_regs.access_write"]
reason = "the node holds the access from the request's rise until the acknowledge; the core side loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs.response_data", "u_top_regs.response_error"]
to = ["u_ring_master.u_node.data", "u_ring_master.u_node.header"]
reason = "the registers hold the response from the acknowledge's rise until the request falls; the node loads it on the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
to = ["u_reset.u_sync_core.stage1", "u_reset.u_sync_ring.stage1"]
modes = ["func"]
reason = "each reset port reaches only the first stage of its own clock's synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.core_rst_n_top", "u_reset.ring_rst_n_top"]
to = ["u_ring_master.u_node.u_sync_core_reset.stage1", "u_top_regs.u_sync_ring_reset.stage1"]
reason = "the synchronized core reset is seen by the ring master's node, and the synchronized ring reset by the top's registers, each through a synchronizer of its own"

[[crossing]]
scheme = "other"
from = ["u_reset.tile_ring_rst_n"]
to = ["u_tile*.rst_ring_n"]
reason = "a tile's ring reset pin feeds its ring-clock registers and, inside the tile, a two-flop synchronizer on clk_core, which the tile's own crossing list holds"

# Committed hand-off views, equal to the ones just built
[[rebuilt]]
committed = "views/paonia_ord_eco/paonia_ord.lef"
built = "build/eco/paonia_ord/views/paonia_ord.lef"

[[rebuilt]]
committed = "views/paonia_ord_eco/paonia_ord_*.lib"
built = "build/eco/paonia_ord/views/paonia_ord_*.lib"
