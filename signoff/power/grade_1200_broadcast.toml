include = ["signoff/granadilla_1200.block.toml"]
name = "granadilla_1200-power-broadcast"

# cycles 2,200 to 3,700 of the broadcast run at the grade's clock
[power]
mode = "func"
workload = "test=broadcast"
from_ns = 1832.808
to_ns = 3082.308
