# Power at the workload's peak: the sample packet of the fourth frame, as the bench reports it
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
