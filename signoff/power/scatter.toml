include = ["signoff/granadilla.block.toml"]
name = "granadilla-power-scatter"

# cycles 1,800 to 3,400 of the scatter run
[power]
mode = "func"
workload = "test=scatter"
from_ns = 1697.636
to_ns = 3206.436
