# Fast grade, 1.30 GHz
[[goal]]
figure = "period_ns"
max = 0.76923

# The workload at this grade's core clock
[power]
workload = "test=workload +period_ns=0.76923"
