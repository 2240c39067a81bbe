# leakage no higher than the closed database's, 0.827179 mW in sign-off 08 (the whole run on the closed layout of route 05)
[[goal]]
figure = "leakage_power_mw"
max = 0.827180
