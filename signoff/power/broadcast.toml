include = ["signoff/granadilla.block.toml"]
name = "granadilla-power-broadcast"

# cycles 2,200 to 3,700 of the broadcast run
[power]
mode = "func"
workload = "test=broadcast"
from_ns = 2074.836
to_ns = 3489.336
