include = "signoff/figbird_wde.limits.toml"
design = "design.json"

[files]
synth = "build/synth/figbird_wde.v"
def = "build/flow/final/figbird_wde.def"
gds = "build/flow/final/figbird_wde.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x256"

# the kit's model of the two-clock register file has the wrong ports
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"
