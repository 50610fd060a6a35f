include = ["signoff/granadilla_q1k.limits.toml", "signoff/power_sources_q1k.toml"]
name = "granadilla-q1k-power-broadcast"
design = "eco/design_q1k.json"
patience = 3

# power of the derivative with 1,024-row queues over a candidate peak window, as signoff/power/broadcast.toml for release 1.0.1;
# make q1k-power-runs runs the power check alone on it
[files]
synth = "build/q1k/synth/granadilla.v"
def = "build/q1k/flow/final.def"
gds = "build/q1k/flow/final.gds"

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

# cycles 2,600 to 4,100 of the broadcast run, inside the drain of its 4,096-row build
[power]
mode = "func"
workload = "test=broadcast"
from_ns = 2452.035
to_ns = 3866.535
