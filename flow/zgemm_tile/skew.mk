# Tile port skew stage settings (flow/eco_port_skew.tcl)

# Sign-off holds the registers on port paths within 46.85 ps (5% of the
# period) of the mean clock arrival at every corner, the scan chains'
# first and last registers among them. On the split stage's database of
# commit ea7dd4a two chains' first registers read 50.7 ps at SS and 53.8
# ps at FF by the flow's extraction, as by sign-off's, both on leaf
# buffers at the end of long clock wires; the other port registers, which
# the closure ECO balances, lay within 43.0 ps. No stage after this one
# changes a cell, so the target leaves only the typical corner, which the
# flow does not time and which read between SS and FF at sign-off, and
# the extractions' difference of about 1 ps.
export SKEW_PORT_TARGET_PS = 44
