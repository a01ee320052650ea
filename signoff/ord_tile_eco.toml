include = "signoff/ord_tile.limits.toml"

# The bench runs the tile inside release 1.1's top (rtl/paonia_ord.v), which instantiates every tile without
# a parameter. The patched top passes its WINDOW_SLOTS to the tiles, and the sign-off builds this bench around
# the tile's netlists and mutants, which have no parameters. At 64 slots both tops hold every tile at its
# defaults (make eco-tile-params) and are proved equal to one routed netlist.
design = "designs/ord_tile_eco.json"

[files]
synth = "build/eco/ord_tile/synth/ord_tile.v"
def = "build/eco/ord_tile/final/ord_tile.def"
gds = "build/eco/ord_tile/final/ord_tile.gds"

# THE ECO AGAINST RELEASE 1.1
# The tile changes its logic, cells and wires, and keeps what the top's layout rests on.
[frozen]
start = "build/ord_tile/final/ord_tile.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top keeps its layout, so the tile keeps its ports, their shapes and order, and its outline"

# Size of the change. The patched netlist's cones bring 218 cells (49 flops, two clock gates and 167
# gates), the script adds a buffer for each existing signal that feeds two or more of them (43) and one
# leaf clock buffer, and 58 gates of the old read multiplexer fall dead. Repair adds hold buffers on the
# new scan links and paths and resizes a few drivers. The bounds leave about a quarter more than that,
# so that a script that rebuilt more of the tile than the change would fail here.
[[goal]]
figure = "cells_added"
max = 360

[[goal]]
figure = "cells_removed"
max = 75

[[goal]]
figure = "cells_resized"
max = 30

# Legalization moves only new and resized cells. A start cell that moves is one that a repair
# resized, or one that the placer shifted to make room.
[[goal]]
figure = "cells_moved"
max = 30

# The nets of the new and resized cells, the nets whose loads the edits moved, and the clock and
# scan enable nets that the new flops join: about 700.
[[goal]]
figure = "nets_rerouted"
max = 900

[[mode]]
name = "func"
sdc = ["constraints/ord_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ord_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after placement"

# Partition budgets of the tile's ports, from the plan's split of each link
[[timing.port]]
name = "cpl*"
input_ns = [0.0, 0.395]
output_ns = [0.0, 0.395]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "tok_*"
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rel_*"
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_*"
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_*"
input_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"

# Reserved bits of the completion word, which the interface ignores
[[allow]]
what = "unread_input"
names = ["cpl_data[17]", "cpl_data[18]", "cpl_data[19]", "cpl_data[20]", "cpl_data[21]", "cpl_data[22]", "cpl_data[23]", "cpl_data[24]", "cpl_data[25]", "cpl_data[26]", "cpl_data[27]", "cpl_data[28]", "cpl_data[29]", "cpl_data[30]", "cpl_data[31]"]
reason = "bits 31 to 17 of a completion are reserved and ignored, so the tile reads only the domain and the sequence"

# CLOCK CROSSINGS
# The register handshake between the ring node (clk_ring) and the tile's registers (clk_core)
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_tile_regs.ack"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer in the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.data", "u_ring_node.header"]
to = ["u_tile_regs.access_wdata", "u_tile_regs.access_addr", "u_tile_regs.access_write"]
reason = "the ring node holds the access from the request's rise until the acknowledge; the core side loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_tile_regs.response_data", "u_tile_regs.response_error"]
to = ["u_ring_node.data", "u_ring_node.header"]
reason = "the registers hold the response from the acknowledge's rise until the request falls; the ring node loads it on the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_ring_node.u_sync_core_reset.stage1"]
reason = "the registered core reset is seen by the ring node through its own synchronizer, which ends the handshake of a core reset"

[[crossing]]
scheme = "synchroniser"
from = ["rst_ring_n"]
to = ["u_sync_ring_reset.stage1", "u_tile_regs.u_sync_ring_reset.stage1"]
reason = "the ring reset, synchronized at the top in clk_ring, is synchronized again in clk_core for the root gate and the registers"

[[crossing]]
scheme = "static"
from = ["tile_id"]
reason = "tied at the top to the tile's position on the ring, so it never changes"

# Committed hand-off views, equal to the ones just built
[[rebuilt]]
committed = "views/ord_tile_eco/ord_tile.lef"
built = "build/eco/ord_tile/views/ord_tile.lef"

[[rebuilt]]
committed = "views/ord_tile_eco/ord_tile_*.lib"
built = "build/eco/ord_tile/views/ord_tile_*.lib"
