# leakage no higher than the closed database's, 0.817126 mW by sign-off's power check on the closed layout of route 06 (run record sign-off 10)
[[goal]]
figure = "leakage_power_mw"
max = 0.817127
