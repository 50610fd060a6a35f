include = ["signoff/granadilla_1200.block.toml"]

# Power and drop are judged over the peak of the workload run at the grade's clock, chosen as for release 1.0.1
# by make GRADE=1200 power-runs. The window opens a quarter period after a falling clock edge.
[power]
mode = "func"
workload = "test=workload"
from_ns = 666.608
to_ns = 1499.608

# release 1.6's mends: each fault undoes one of them in the patched copy, and the bench must fail
[[fault]]
patch = "tests/faults/queue_restart_dropped.patch"
build = "make GRADE=1200 build/grade_1200/src/applied"
fails = "bench"

[[fault]]
patch = "tests/faults/port_slice_reset.patch"
build = "make GRADE=1200 build/grade_1200/src/applied"
fails = "bench"

[[fault]]
patch = "tests/faults/mode_assertion_reset.patch"
build = "make GRADE=1200 build/grade_1200/src/applied"
fails = "bench"

# the drain after a stall: port 1's partition buffer taking one row from each macro read must fail the bench
[[fault]]
patch = "tests/faults/partition_capture_count.patch"
build = "make GRADE=1200 build/grade_1200/src/applied"
fails = "bench"
