# Tile second split round settings (the split stage again, on the first
# round's database)

# On the layout of commit ea7dd4a the first round's route took 13 link
# pins that had lain under 95% of the limit (at most 303.6 ps at SS) up to
# 395.3 ps, so its plan had not taken them: four link flops' nets, each an
# SDFHx1 driving 93 to 102 um to the first crossing repeater beside a
# neighbour's scan input, and one 162 um crossing segment. The second
# round plans them with the first round's settings. Its setup repair runs
# only where setup at SS comes to a miss, since the first round repaired
# it with its margin.
SPLIT2_SETUP_MARGIN_PS = 0
