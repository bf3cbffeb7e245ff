# Release 2.0's power at the fast grade, on the workload
[[goal]]
figure = "power_mw"
max = 64.0
