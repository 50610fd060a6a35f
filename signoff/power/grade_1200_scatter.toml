include = ["signoff/granadilla_1200.block.toml"]
name = "granadilla_1200-power-scatter"

# cycles 1,800 to 3,400 of the scatter run at the grade's clock
[power]
mode = "func"
workload = "test=scatter"
from_ns = 1499.608
to_ns = 2832.408
