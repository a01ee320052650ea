include = "signoff/ord_tile.limits.toml"
design = "designs/ord_tile.json"

[files]
synth = "build/ord_tile/synth/ord_tile.v"
def = "build/ord_tile/final/ord_tile.def"
gds = "build/ord_tile/final/ord_tile.gds"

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
