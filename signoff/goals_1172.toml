# leakage no higher than the closed database's, 0.809140 mW in sign-off 04 (the whole run on the closed layout of route 04)
[[goal]]
figure = "leakage_power_mw"
max = 0.809140
