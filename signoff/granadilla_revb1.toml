include = ["signoff/granadilla.limits.toml", "signoff/power_sources.toml"]
design = "eco/design_revb1.json"
patience = 3

# revision B1 of the 1.06 GHz layout: release 1.4's function, made on revision B's routed layout in metal alone
# from its spare cells; synth is the patched RTL's own synthesis, which the layout is proved against
[files]
synth = "build/revb1/synth/granadilla.v"
def = "build/revb1/flow/final.def"
gds = "build/revb1/flow/final.gds"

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
to = ["u_control_path.u_register_file.estimate_copy", "u_control_path.u_register_file.rows_copy", "u_control_path.u_register_file.status_copy", "spare_1_SDFHx1_1"]
reason = "status, estimates and row counts held by the core from its request until the acknowledge, and taken only after the synchronized request; spare_1_SDFHx1_1 is STATUS.OVERFLOW_SEEN, set from the held OVERFLOW bit under the same synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control_path.u_register_file.snapshot"]
to = ["u_control_path.u_register_file.broadcast_enable", "u_control_path.u_register_file.guard", "u_control_path.u_register_file.thresholds"]
reason = "control word, guard and thresholds held by the register domain from its request until the acknowledge, and taken only after the synchronized request"

# the metal-only change: cells, places, ports, pins and outline as revision B's, and the power-only metals unchanged
[frozen]
start = "build/revb/flow/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "V7", "M9", "V8"]

# power and drop over the peak of the workload run, cycles 800 to 1,800, as for release 1.0.1 and the ECO
[power]
mode = "func"
workload = "test=workload"
from_ns = 754.635
to_ns = 1697.635

# Revision B1's goals: no cell added, removed, moved or resized, and setup and hold slack as revision B's
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Revision B's own goals. Release 1.1's figures are those of the ECO layout's sign-off (runs record Release 1.3,
# section Goals): 51,701 placed cells, setup 51.6 ps at SS, and standard-cell power at TT over this window of
# 5.259 mW clock, 12.208 mW sequential and 12.250 mW combinational, of which its 4,069 hold buffers draw 1.110 mW.
# placed cells with the spares and their ties in
[[goal]]
figure = "placed_cells"
max = 50700

# setup not below release 1.1's, and hold at least the flow's repair margin of release 1.1
[[goal]]
figure = "setup_slack_ns"
min = 0.0516

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# Standard-cell power: release 1.1's 29.717 mW less half of its hold buffers' power (0.555 mW), plus 0.15 mW for the
# spare flip-flops (about 130 with a running clock at the 0.82 uW median of release 1.1's SDFHx1) and 0.25 mW for
# the tree's leaves that reach them (5% of release 1.1's clock power)
[[goal]]
figure = "standard_cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 29.56
