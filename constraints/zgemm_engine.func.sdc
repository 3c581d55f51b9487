# Engine constraints, functional mode

# Every input and output is registered inside, and the partition keeps
# 20% of the period for its side of a path across the boundary
set core_period 937
set scan_enable 0
set inside_share 0.2
set typical_only_macros fakeregfile_128x64
source [file join [file dirname [info script]] partition.sdc]
