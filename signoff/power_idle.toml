# Power window: the idle run after the last duplicate key has expired
[power]
workload = "test=idle"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
