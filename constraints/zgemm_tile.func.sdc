# Tile constraints, functional mode

set core_period 937
set cfg_period 5000
set test_value 0

# Port budgets
set op_budget 420
set res_budget 375
set link_budget 470
set cfg_budget 2000
source [file join [file dirname [info script]] zgemm_tile.sdc]
