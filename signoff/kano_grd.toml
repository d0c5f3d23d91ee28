include = "signoff/kano_grd.limits.toml"
design = "design.json"
patience = 4

[vars]
odb = "build/flow/results/asap7/kano_grd/base/6_final.odb"
workload = "test=workload"

[files]
synth = "build/flow/results/asap7/kano_grd/base/1_2_yosys.v"
odb = "$odb"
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

# power from the full-load run; quarter and idle take -D workload=test=quarter or test=idle.
# Each run prints the window it is judged over, which leaves out the kernel table load
# and the flush.
[power]
workload = "$workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# clk and pclk crossings
[[crossing]]
scheme = "synchroniser"
from = ["apb.hold", "apb.request"]
to = ["cdc.hold_sync.first_stage", "cdc.request_sync.first_stage"]
reason = "hold and request are levels from pclk flops, taken by two-flop synchronizers on clk"

[[crossing]]
scheme = "synchroniser"
from = ["cdc.acknowledge", "cdc.idle_register", "cdc.ready_register"]
to = ["cdc.acknowledge_sync.first_stage", "cdc.status_sync.first_stage"]
reason = "acknowledge, idle and ready are levels from clk flops, taken by two-flop synchronizers on pclk"

[[crossing]]
scheme = "qualified"
from = ["apb.request_counter", "apb.request_write", "apb.request_address", "apb.request_data"]
to = ["cdc.staging_counter", "cdc.access_write", "cdc.access_address", "cdc.access_write_data"]
reason = "the request payload is held while the request is up, and the staging gate opens once, on the synchronized rising edge of the request"

[[crossing]]
scheme = "qualified"
from = ["cdc.response_error", "cdc.response_data"]
to = ["apb.error_captured", "apb.apb_prdata", "apb.kernel_data"]
reason = "the response is held while the acknowledge is up, and pclk takes it only after the synchronized acknowledge"

# hand-off views, committed for chip integration and written again by make handoff
[[rebuilt]]
committed = "views/kano_grd.lef"
built = "build/handoff/kano_grd.lef"

[[rebuilt]]
committed = "views/kano_grd_*.lib"
built = "build/handoff/kano_grd_*.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
