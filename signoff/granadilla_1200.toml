include = ["signoff/granadilla_1200.block.toml"]

# Power and drop are judged over the peak of the workload run at the grade's clock, chosen as for release 1.0.1
# by make GRADE=1200 power-runs. The window opens a quarter period after a falling clock edge.
[power]
mode = "func"
workload = "test=workload"
from_ns = 666.608
to_ns = 1499.608
