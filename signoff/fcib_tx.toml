include = "signoff/fcib_tx.limits.toml"
design = "design.json"

[files]
synth = "build/fcib_tx/1_synth.v"
def = "build/fcib_tx/6_final.def"
gds = "build/fcib_tx/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

# the kit's model of this one has other ports than its LEF and Liberty
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# scan ports have no function in func mode, but the flow's SDC gives them the
# shift budget's half so that no endpoint is left unconstrained
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
