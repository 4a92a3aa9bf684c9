# ---------------------------------------------------------------- power
# The all-fail shift burst at full load rate, in the workload run
[power]
workload = "test=workload,seed=1"
from_ns = "burst_start_ns"
to_ns = "burst_end_ns"
