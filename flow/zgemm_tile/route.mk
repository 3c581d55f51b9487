# Tile settings of the detailed route and the ECO

# First pass: the detailed router stops after 12 iterations, and its
# violations stand for sign-off to report. The global route leaves up to
# 300 congested places on M6 over the combiner, where the link crosses
# it, and the router's count fell by about 4% an iteration after the
# sixth (runs/tile_centre_region.rst).
export ROUTE_END_ITERATIONS = 12
export ROUTE_KEEP_VIOLATIONS = 1
