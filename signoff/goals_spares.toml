# release 1.3: power at the workload at most 55.0 mW, release 1.2's goal, by sign-off's power check on the recovered
# database at TT with the specification's 3 mW added to each SRAM
[[goal]]
figure = "power_mw"
max = 55.0

# leakage no higher than the closed database's, by sign-off's power check on release 1.3's closed layout
# (-D database=final): 0.8151162 mW on route 08
[[goal]]
figure = "leakage_power_mw"
max = 0.815117
