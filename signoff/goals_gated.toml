# release 1.2: power at the workload at most 55.0 mW, 15% below release 1.0's 64.7 mW (sign-off 06), by sign-off's
# power check on the recovered database at TT with the specification's 3 mW added to each SRAM
[[goal]]
figure = "power_mw"
max = 55.0

# leakage no higher than the closed database's, 0.800498 mW by sign-off's power check on the closed layout of
# route 07 (-D database=final, run record Route 07)
[[goal]]
figure = "leakage_power_mw"
max = 0.800499
