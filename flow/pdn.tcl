# Power grid stage

source flow/load.tcl
read_db $build/2_tapcell.odb
set block [ord::get_db_block]

# Supply connections of every cell and macro
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

source flow/$::env(PDN_GRID)
pdngen

# Check that every supply pin is on its net and that each net's grid holds together
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            incr loose
        }
    }
}
if {$loose} {
    utl::error FLW 50 "$loose supply pins unconnected"
}
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $::env(BUILD_DIR)/reports/2_pdn_$net.rpt
}
puts "pdn: every supply pin is connected"

save_stage 2_pdn
