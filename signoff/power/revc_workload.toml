include = ["signoff/granadilla.limits.toml", "signoff/power_sources.toml"]
name = "granadilla-revc-power-workload"
design = "eco/design_revc.json"
patience = 3

# power of revision C over a candidate peak window, as signoff/power/workload.toml for release 1.0.1;
# make revc-power-runs runs the power check alone on it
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

# cycles 800 to 1,800 of the workload run
[power]
mode = "func"
workload = "test=workload"
from_ns = 754.635
to_ns = 1697.635
