include = "signoff/ord_tile.limits.toml"
design = "designs/ord_tile.json"

[files]
synth = "build/ord_tile/synth/ord_tile.v"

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
