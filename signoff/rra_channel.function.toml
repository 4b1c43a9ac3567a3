[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
