# Power of one phase of the workload run (test=workload,seed=1), for the
# power table by phase: the sign-off configuration with a window on the
# power check. The times are those that the bench's log prints for the
# phase's start and end.
include = "signoff/digne_orr.toml"
name = "digne_orr-acquisition"

[power]
from_ns = 5181
to_ns = 904101
