# Tile third split round settings (the split stage again, on the second
# round's database)

# On the layout of commit ea7dd4a the second round repeated all 13 pins
# that the first round's route had taken over the limit, and its own route
# took three pins of one more link flop's net (westward[135], with its
# neighbour's scan input and its first repeater) from under 95% of the
# limit to 337.5 ps. The third round plans them, without a setup repair
# unless setup at SS comes to a miss.
SPLIT3_SETUP_MARGIN_PS = 0
