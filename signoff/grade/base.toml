# Base grade, 1.188 GHz
[[goal]]
figure = "period_ns"
max = 0.84175

# The workload at this grade's core clock
[power]
workload = "test=workload +period_ns=0.84175"
