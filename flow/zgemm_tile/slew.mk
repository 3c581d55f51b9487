# Tile slew round settings

# The full reroute of the ECO moves the link crossings, and some come over
# the slew limit again (0.455 ns against 0.32 ns at SS), many of them driven
# by an ECO buffer beside the crossing's first repeater. Each round sizes
# every driver that misses up to x16 and then to SLVT, five steps at most,
# and routes the nets of the changed cells alone. One round serves: on the
# layout of commit df327a4 it took the misses from 103 to 29, nearly all
# long link nets, which the split stage after it drives through repeaters,
# and a second round would size their drivers once more for another half
# hour of routing.
export SLEW_MAX_DRIVE = 16
export SLEW_STEPS = 5
export SLEW_ROUNDS = 1
