# Tile constraints, scan shift

set core_period 10000
set cfg_period 10000
set test_value 1

# Every port leaves 20% of the shift period to the outside
set op_budget 2000
set res_budget 2000
set link_budget 2000
set cfg_budget 2000
source [file join [file dirname [info script]] zgemm_tile.sdc]
