#!/usr/bin/env tclsh
# Bump feed of the tile

set usage {usage: tclsh scripts/bump_sources.tcl [options]
  --die WIDTH HEIGHT   die in um (default: the outline that flow/zgemm_tile/floorplan.tcl
                       makes from TILE_HEIGHT in flow/zgemm_tile/config.mk)
  --grid FILE          top grid (default flow/grid_top.tcl)
  --config FILE        level settings (default flow/zgemm_tile/config.mk)
  --vsrc PREFIX        also write PREFIX.VDD.csv and PREFIX.VSS.csv for analyze_power_grid -vsrc
  --help               print this text
Prints the [power] sources of signoff/zgemm_tile.bumps.toml.}

set bump_pitch 50.0
set pad 16.0
set row_height 0.270
set supply 0.7

set die {}
set grid_file flow/grid_top.tcl
set config_file flow/zgemm_tile/config.mk
set vsrc {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set option [lindex $argv $i]
    switch -- $option {
        --die {
            set die [lrange $argv [expr {$i + 1}] [expr {$i + 2}]]
            incr i 2
        }
        --grid { set grid_file [lindex $argv [incr i]] }
        --config { set config_file [lindex $argv [incr i]] }
        --vsrc { set vsrc [lindex $argv [incr i]] }
        --help { puts $usage; exit 0 }
        default { puts stderr $usage; exit 1 }
    }
}

proc fail {message} {
    puts stderr "bump sources: $message"
    exit 1
}

proc read_file {name} {
    if {[catch {open $name} channel]} {
        fail "cannot read $name"
    }
    set text [read $channel]
    close $channel
    return $text
}

# Read the die and core margin from the level settings
set settings [read_file $config_file]
foreach name {TILE_HEIGHT CORE_MARGIN} {
    if {![regexp -line "^export $name = (\[0-9.\]+)\\s*$" $settings -> value]} {
        fail "$name not found in $config_file"
    }
    set setting($name) $value
}
if {[llength $die] == 2} {
    lassign $die width height
} elseif {$die eq ""} {
    set height [expr {2 * $row_height * floor($setting(TILE_HEIGHT) / 2 / $row_height)}]
    set width [expr {2 * $height}]
} else {
    fail "--die takes a width and a height"
}
set margin $setting(CORE_MARGIN)

# Read the core grid's M8 and M9 straps
set grid_text [read_file $grid_file]
foreach layer {M8 M9} {
    set pattern "^add_pdn_stripe -grid core -layer $layer (.*)$"
    if {![regexp -line $pattern $grid_text -> options]} {
        fail "no $layer straps of the core grid in $grid_file"
    }
    foreach key {width spacing pitch offset} {
        if {![regexp -- "-$key (\[0-9.\]+)" $options -> value]} {
            fail "$layer straps in $grid_file have no -$key"
        }
        set strap($layer,$key) $value
    }
}

# List strap centres of each net. pdngen puts the ground strap of a pair
# at the offset from the core edge and the power strap one width and
# spacing further.
proc centres {layer net high} {
    global strap margin
    set first [expr {$margin + $strap($layer,offset)}]
    if {$net eq "VDD"} {
        set first [expr {$first + $strap($layer,width) + $strap($layer,spacing)}]
    }
    set result {}
    for {set position $first} {$position + $strap($layer,width) / 2 <= $high} \
            {set position [expr {$position + $strap($layer,pitch)}]} {
        lappend result $position
    }
    return $result
}
set core_high_x [expr {$width - $margin}]
set core_high_y [expr {$height - $margin}]

proc closer {target a b} {
    return [expr {abs($a - $target) < abs($b - $target) ? -1 : 1}]
}

# Place the bumps, each rail on a 50 um grid centred on the die, the
# ground sites 25 um east of the power sites
set columns [expr {int(floor($width / $bump_pitch))}]
set rows [expr {int(floor($height / $bump_pitch))}]
set west [expr {($width - (2 * $columns - 1) * $bump_pitch / 2) / 2}]
set south [expr {($height - ($rows - 1) * $bump_pitch) / 2}]
puts stderr [format "bump sources: die %.2f x %.2f um, %d x %d bumps a rail, M9 straps %s um at %s um, M8 straps %s um at %s um" \
    $width $height $columns $rows $strap(M9,width) $strap(M9,pitch) $strap(M8,width) $strap(M8,pitch)]

# Feed each bump at the crossings of its net's M9 and M8 straps under the pad
set shift {VDD 0.0 VSS 25.0}
foreach net {VDD VSS} {
    set points($net) {}
    set sparse($net) 0
    set verticals [centres M9 $net $core_high_x]
    set horizontals [centres M8 $net $core_high_y]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set bump_x [expr {$west + $column * $bump_pitch + [dict get $shift $net]}]
            set bump_y [expr {$south + $row * $bump_pitch}]
            set xs {}
            foreach x $verticals {
                if {abs($x - $bump_x) <= $pad / 2} {
                    lappend xs $x
                }
            }
            set ys {}
            foreach y $horizontals {
                if {abs($y - $bump_y) <= $pad / 2} {
                    lappend ys $y
                }
            }
            # A grid coarser than the pad misses some pads. Feed the nearest
            # M9 strap then, at the pad's height, which the analysis takes to
            # the nearest via.
            if {![llength $xs] || ![llength $ys]} {
                incr sparse($net)
            }
            if {![llength $xs]} {
                set nearest [lindex [lsort -command [list closer $bump_x] $verticals] 0]
                set xs [list $nearest]
            }
            if {![llength $ys]} {
                set ys [list $bump_y]
            }
            foreach x $xs {
                foreach y $ys {
                    lappend points($net) [list $x $y]
                }
            }
        }
    }
    puts stderr [format "bump sources: %s, %d bumps, %d points, %d pads without a crossing of their own" \
        $net [expr {$rows * $columns}] [llength $points($net)] $sparse($net)]
}

# Print the sources for the sign-off configuration
puts {[power]}
foreach net {VDD VSS} {
    set lines {}
    foreach point $points($net) {
        lappend lines [format {  ["M9", %.3f, %.3f]} {*}$point]
    }
    puts "sources.$net = \["
    puts [join $lines ",\n"]
    puts "\]"
}

# Write the same points for analyze_power_grid, each as a square of the
# strap width, which holds the via array of its crossing
if {$vsrc ne ""} {
    set size [expr {min($strap(M8,width), $strap(M9,width))}]
    foreach net {VDD VSS} {
        set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
        set channel [open $vsrc.$net.csv w]
        foreach point $points($net) {
            puts $channel [format "%.3f,%.3f,%.3f,%.2f" {*}$point $size $voltage]
        }
        close $channel
        puts stderr "bump sources: wrote $vsrc.$net.csv"
    }
}
