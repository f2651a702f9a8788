# Power window: the workload run while every queue is loaded
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
