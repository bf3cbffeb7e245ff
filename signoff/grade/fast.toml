# Fast grade, 1.30 GHz
[[goal]]
figure = "period_ns"
max = 0.76923
