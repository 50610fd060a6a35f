include = ["signoff/granadilla_1200.limits.toml", "signoff/power_sources.toml"]
design = "eco/design_1200.json"
patience = 3

# the 1.2 GHz grade: release 1.1's function, laid out afresh for the grade's clock in release 1.0.1's outline and pins
[files]
synth = "build/grade_1200/synth/granadilla.v"
def = "build/grade_1200/flow/final.def"
gds = "build/grade_1200/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/granadilla_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/granadilla_1200_shift.sdc"]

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
reason = "scan flip-flops are swapped in after the floorplan, the chains stitched after global placement and stitched again along the clock tree once it is built"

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
