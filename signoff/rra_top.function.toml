[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

[[mutants.keep]]
module = "fakeregfile_64x64"
reason = "behavioural model of the register file macro, not design logic. Read for mutants, its guard against an unknown write address (=== 1'bx) becomes a compare with zero, and every write to an address of even parity then clears the whole array, so no run passes without a mutant"
