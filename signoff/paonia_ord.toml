include = ["signoff/paonia_ord.limits.toml", "flow/paonia_ord/power_sources.toml"]
design = "design.json"

[files]
synth = "build/paonia_ord/synth/paonia_ord.v"
def = "build/paonia_ord/final/paonia_ord.def"
gds = "build/paonia_ord/final/paonia_ord.gds"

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
lef = "build/ord_tile/views/ord_tile.lef"
gds = "build/ord_tile/final/ord_tile.gds"
lib = { slow = "build/ord_tile/views/ord_tile_SS.lib", typical = "build/ord_tile/views/ord_tile_TT.lib", fast = "build/ord_tile/views/ord_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after placement"
