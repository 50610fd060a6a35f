include = ["signoff/granadilla.limits.toml", "signoff/power_sources.toml", "signoff/granadilla_eco.frozen.toml"]
design = "eco/design.json"
patience = 3

# the ECO layout of release 1.1, patched from the routed layout of release 1.0.1
[files]
synth = "build/eco/synth/granadilla.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# power and drop over the peak of the workload run, as for release 1.0.1
[power]
mode = "func"
workload = "test=workload"
from_ns = 754.635
to_ns = 1697.635

[[mode]]
name = "func"
sdc = ["constraints/granadilla_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/granadilla_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement and along the clock tree; the ECO's flip-flops are scan flip-flops stitched into the chains beside their neighbours"

# register clock and core clock handshakes of the register file
[[crossing]]
scheme = "synchroniser"
from = ["u_control_path.u_register_file.cfg_valid", "u_control_path.u_register_file.config_acknowledge", "u_control_path.u_register_file.config_request", "u_control_path.u_register_file.status_acknowledge", "u_control_path.u_register_file.status_request"]
reason = "four-phase request and acknowledge of the two held-bus transfers, and the core's copy-valid flag, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control_path.u_register_file.status_bus"]
to = ["u_control_path.u_register_file.estimate_copy", "u_control_path.u_register_file.rows_copy", "u_control_path.u_register_file.status_copy"]
reason = "status, estimates and row counts held by the core from its request until the acknowledge, and taken only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control_path.u_register_file.snapshot"]
to = ["u_control_path.u_register_file.broadcast_enable", "u_control_path.u_register_file.guard", "u_control_path.u_register_file.thresholds"]
reason = "control word, guard and thresholds held by the register domain from its request until the acknowledge, and taken only after the synchronized request"

# the ECO's own targets: no base cell moves, and the cells added stay near the change's synthesized count
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 700
