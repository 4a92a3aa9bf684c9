# ---------------------------------------------------------------- power
# The parallel A pass of MBIST on all 13 macros, in the MBIST run
[power]
workload = "test=mbist,seed=1"
from_ns = "mbist_a_start_ns"
to_ns = "mbist_a_end_ns"
