include = "signoff/kano_grd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/kano_grd/base/1_synth.v"
odb = "build/flow/results/asap7/kano_grd/base/6_final.odb"
gds = "build/flow/results/asap7/kano_grd/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
