include = ["signoff/granadilla.block.toml"]
name = "granadilla-power-workload"

# cycles 800 to 1,800 of the workload run
[power]
mode = "func"
workload = "test=workload"
from_ns = 754.635
to_ns = 1697.635
