include = ["signoff/granadilla.limits.toml", "signoff/power_sources.toml"]
name = "granadilla-revb1-power-broadcast"
design = "eco/design_revb1.json"
patience = 3

# power of revision B1 over a candidate peak window, as signoff/power/broadcast.toml for release 1.0.1;
# make revb1-power-runs runs the power check alone on it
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

# cycles 2,200 to 3,700 of the broadcast run
[power]
mode = "func"
workload = "test=broadcast"
from_ns = 2074.836
to_ns = 3489.336
