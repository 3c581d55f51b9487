# Tile split stage settings (flow/eco_split.tcl)

# After the slew stage, five link pins stood over the 0.32 ns slew limit
# at SS by sign-off's extraction (worst 0.338 ns): three crossings of
# about 158 um over the middle column driven by BUFx16f or BUFx8, whose
# wire the largest driver cannot take back, and two link flops' 94 um
# connections over an engine driven by an SDFHx1. Every net with a pin
# over 95% of its limit and loads more than 60 um from its driver gets a
# buffer for each 90 um of that path, at least one; loads within 20 um of
# the driver stay on it. The plan of the slew stage's database takes 73
# nets (136 pins) at 95% and 361 at 85%, nearly all link nets. A buffer whose place
# lies more than 12 um inside a partition or a macro goes back along the
# path towards the driver until it is 12 um from the edge, and the
# legalizer takes it to the nearest free row; a buffer that it takes more
# than 25 um away fails the stage.
export SPLIT_SLEW = 0.95
export SPLIT_NEAR_UM = 20
export SPLIT_SPAN_UM = 60
export SPLIT_SEGMENT_UM = 90
export SPLIT_MASTER = BUFx8_ASAP7_75t_R
export SPLIT_DEPTH_UM = 12
export SPLIT_LEGALIZE_UM = 25

# An endpoint that misses hold gets a BUFx2 in front of it where its setup
# slack is at least 25 ps, which covers the buffer at SS; one with less
# fails the stage
export SPLIT_HOLD_SETUP_PS = 25

# Where setup at SS comes within 10 ps of a miss, the route session
# repairs it by the plan session's extraction before it legalizes, with
# that margin. The closure ECO of the layout of commit df327a4 left
# -14.0 ps after its threshold swaps, on clock gate enables whose copies
# hang on one 42-load net and on a weak driver's wire; a trial repair of
# that routed database sized 30 cells and cloned 2 gates for +3.7 ps by
# that extraction, the changed nets counted without their wires.
export SPLIT_SETUP_MARGIN_PS = 10
# The faster cells took hold at FF to -19.4 ps in that trial, so hold is
# then repaired to a 3 ps margin, keeping the setup margin
export SPLIT_HOLD_MARGIN_PS = 3
