include = ["signoff/granadilla.limits.toml", "signoff/power_sources.toml"]
name = "granadilla-revc-power-scatter"
design = "eco/design_revc.json"
patience = 3

# power of revision C over a candidate peak window, as signoff/power/scatter.toml for release 1.0.1;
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

# cycles 1,800 to 3,400 of the scatter run
[power]
mode = "func"
workload = "test=scatter"
from_ns = 1697.636
to_ns = 3206.436
