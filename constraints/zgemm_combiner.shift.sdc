# Combiner constraints, scan shift

# In shift every port leaves 20% of the period to the outside, as at the top
set core_period 10000
set scan_enable 1
set inside_share 0.8
set typical_only_macros fakeram7_64x256
source [file join [file dirname [info script]] partition.sdc]
