# sic_top: spine logic, downlink pass-through and eight sic_column partitions
include = "signoff/sic_top.limits.toml"
design = "designs/sic_top.json"
patience = 3

[files]
synth = "build/sic_top/synth/sic_top.v"
def = "build/sic_top/4_place.def"

[[mode]]
name = "func"
sdc = ["constraints/sic_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sic_top.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

[[macro]]
name = "sic_column"
lef = "build/sic_column/views/sic_column.lef"
lib = { slow = "build/sic_column/views/sic_column_slow.lib", typical = "build/sic_column/views/sic_column_typical.lib", fast = "build/sic_column/views/sic_column_fast.lib" }
