# Base grade, 1.188 GHz
[[goal]]
figure = "period_ns"
max = 0.84175
