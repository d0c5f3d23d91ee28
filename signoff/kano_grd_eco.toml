# Release 1.3.1: the error counters DROPPED and FRAMING held at 2^31, made as a
# metal-only change on release 1.3's spare cells (specification, Spares;
# interface, Counters). The same locked limits as kano_grd.toml; the design is
# the patched copy that eco/apply.sh writes under build/eco/design, whose
# eco_design.json names the patched RTL and model by their paths from the
# project's root, with the checkout's locked bench and vectors.
# This configuration serves `--only lock,design,bench` so far (make
# eco-function, in CI): the ECO stage's layout, its netlist comparisons and
# its [frozen] table join it once that stage is part of the flow.
include = "signoff/kano_grd.limits.toml"
name = "kano_grd"
design = "build/eco/design/eco_design.json"
patience = 4

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]
