# Release 2.0's power at the base grade, on the workload
[[goal]]
figure = "power_mw"
max = 62.0
