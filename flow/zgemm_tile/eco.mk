# Tile ECO settings

# Late port registers come back to within ECO_PORT_SKEW ps of the mean
# clock arrival by threshold swaps on their clock paths. The limit is 5% of
# the clock period (46.9 ps), and sign-off's extraction reads the link
# strips' leaves up to 1 ps later than the flow's.
export ECO_PORT_SKEW = 40

# Registers that drive a slew miss are sized up before any buffer is
# placed. The link's first stages drive 92 um to their repeaters.
export ECO_SIZE_REGISTERS = 1

# Hold repair keeps 5 ps more on the top's registers that partition
# outputs feed. The views give a latest clock-to-output time, and the
# closure pass's worst such path read +9.3 ps at the top against -0.2 ps
# in flat timing. With 20 ps more, repair placed 1,211 hold buffers and the
# ECO's detailed route stayed above 100 violations.
export ECO_PARTITION_HOLD_MARGIN = 5

# The detailed router routes the whole tile again from its guides after
# the buffering round. Routing the changed nets alone among fixed wires
# ended at 39 to 56 M2 violations in three attempts, shorts between new
# wires and untouched nets that the router could not move.
export ECO_REROUTE_ALL = 1
