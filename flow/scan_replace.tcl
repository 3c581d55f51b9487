# Scan flop replacement

# Replace every plain positive-edge flop by the scan flop of the same drive
# and threshold voltage. SDFH has QN like DFFHQN, so the logic is unchanged.
# The reset synchronizers' flops (DFFASRHQN) have no scan twin and stay.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 10 "scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        utl::error FLW 11 "no scan flop for $master_name"
    }

    # Rebuild the flop under its own name, because odb swaps only masters
    # with the same pins
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    [$inst findITerm CLK] connect $clock
    [$inst findITerm D] connect $data
    if {$output ne "NULL"} {
        [$inst findITerm QN] connect $output
    }

    # Tie the shift input to the flop's own output until the chains are
    # stitched, which keeps the scan mux on the path without new cells
    if {$output eq "NULL"} {
        set output $scan_enable
    }
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $output
    incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
    if {[regexp {^(DFFH|DFFL)} [[$inst getMaster] getName]]} {
        incr remaining
    }
}
puts "scan: $swapped flops replaced by SDFH, $remaining plain flops left"
if {$swapped == 0} {
    utl::error FLW 13 "no flop was replaced"
}
