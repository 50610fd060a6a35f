include = ["signoff/granadilla_q1k.limits.toml", "signoff/power_sources_q1k.toml"]
name = "granadilla-q1k-power-workload"
design = "eco/design_q1k.json"
patience = 3

# power of the derivative with 1,024-row queues over a candidate peak window, as signoff/power/workload.toml for release 1.0.1;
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

# cycles 1,300 to 2,300 of the workload run: its build overflows near cycle 1,163 on the derivative, and every
# lane takes rows and every port sends them from cycle 1,300 until the builds end after cycle 2,400
[power]
mode = "func"
workload = "test=workload"
from_ns = 1226.135
to_ns = 2169.135
