# release 2.0: the outline derived for a die of at most 23,300 um2, 10% under the 25,892 um2 of releases 1.0 to 1.3
# (the plan's section "Release 2.0 outline"), by sign-off's own die area
[[goal]]
figure = "die_area_um2"
max = 23300

# power at the workload at most 55.0 mW, release 1.2's goal, by sign-off's power check on the recovered database at
# TT with the specification's 3 mW added to each SRAM
[[goal]]
figure = "power_mw"
max = 55.0

# leakage no higher than release 1.3's goal, since the netlist is 1.3's and a denser layout must not buy its
# closure with leakage (0.8151162 mW on route 08's closed layout)
[[goal]]
figure = "leakage_power_mw"
max = 0.815117
