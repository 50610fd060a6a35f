include = ["signoff/granadilla.block.toml"]

# Power and drop are judged over the peak of the workload run, cycles 800 to 1,800, which draws the most of the
# runs measured by make power-runs. The window opens a quarter period after a falling clock edge.
[power]
mode = "func"
workload = "test=workload"
from_ns = 754.635
to_ns = 1697.635
