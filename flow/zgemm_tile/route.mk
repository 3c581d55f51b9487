# Tile settings of the detailed route and the ECO

# First pass: the detailed router stops after its iteration 9, and its
# violations stand for sign-off to report. The global route leaves up to
# 300 congested places, and on the first pass the router's count fell by
# about 4% an iteration after the sixth. Its iterations 10 to 12 took 62 of
# its 139 minutes and removed 657 of 1,983 violations; 1,311 of the 1,326
# left lay in the centre region (runs/tile_first_detailed_route.rst), and
# stopping there leaves time for sign-off and flat timing in the same run of
# the flow.
export ROUTE_END_ITERATIONS = 9
export ROUTE_KEEP_VIOLATIONS = 1
