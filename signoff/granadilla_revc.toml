include = ["signoff/granadilla.limits.toml", "signoff/power_sources.toml"]
design = "eco/design_revc.json"
patience = 3

# revision C of the 1.06 GHz layout: release 1.4's function with the mends of release 1.6, laid out afresh with
# revision B's settings
[files]
synth = "build/revc/synth/granadilla.v"
def = "build/revc/flow/final.def"
gds = "build/revc/flow/final.gds"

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
reason = "scan flip-flops are swapped in after the floorplan, the chains stitched after global placement and stitched again along the clock tree once it is built"

# register clock and core clock handshakes of the register file
[[crossing]]
scheme = "synchroniser"
from = ["u_control_path.u_register_file.cfg_valid", "u_control_path.u_register_file.config_acknowledge", "u_control_path.u_register_file.config_request", "u_control_path.u_register_file.status_acknowledge", "u_control_path.u_register_file.status_request"]
reason = "four-phase request and acknowledge of the two held-bus transfers, and the core's copy-valid flag, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control_path.u_register_file.status_bus"]
to = ["u_control_path.u_register_file.estimate_copy", "u_control_path.u_register_file.rows_copy", "u_control_path.u_register_file.status_copy", "u_control_path.u_register_file.overflow_seen"]
reason = "status, estimates and row counts held by the core from its request until the acknowledge, and taken only after the synchronized request; overflow_seen is STATUS.OVERFLOW_SEEN, set from the held OVERFLOW bit under the same synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control_path.u_register_file.snapshot"]
to = ["u_control_path.u_register_file.broadcast_enable", "u_control_path.u_register_file.guard", "u_control_path.u_register_file.thresholds"]
reason = "control word, guard and thresholds held by the register domain from its request until the acknowledge, and taken only after the synchronized request"

# power and drop over the peak of the workload run, cycles 800 to 1,800, as for release 1.0.1 and the ECO
[power]
mode = "func"
workload = "test=workload"
from_ns = 754.635
to_ns = 1697.635

# release 1.6's mends: each fault undoes one of them in the patched copy, and the bench must fail
[[fault]]
patch = "tests/faults/queue_restart_dropped.patch"
build = "make GRADE=revc build/revc/src/applied"
fails = "bench"

[[fault]]
patch = "tests/faults/port_slice_reset.patch"
build = "make GRADE=revc build/revc/src/applied"
fails = "bench"

[[fault]]
patch = "tests/faults/mode_assertion_reset.patch"
build = "make GRADE=revc build/revc/src/applied"
fails = "bench"

# the drain after a stall: port 1's partition buffer taking one row from each macro read must fail the bench
[[fault]]
patch = "tests/faults/partition_capture_count.patch"
build = "make GRADE=revc build/revc/src/applied"
fails = "bench"
