# Power window: the whole workload run, for sign-off
[power]
workload = "test=workload"
