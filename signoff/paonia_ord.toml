include = "signoff/paonia_ord.limits.toml"
design = "design.json"

[files]
synth = "build/paonia_ord/synth/paonia_ord.v"

[[mode]]
name = "func"
sdc = ["constraints/paonia_ord_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/paonia_ord_shift.sdc"]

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
