include = ["signoff/granadilla_1200.block.toml"]
name = "granadilla_1200-power-workload"

# cycles 800 to 1,800 of the workload run at the grade's clock
[power]
mode = "func"
workload = "test=workload"
from_ns = 666.608
to_ns = 1499.608
