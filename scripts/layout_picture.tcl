# Layout picture of a placed or routed level

# Usage: openroad -exit scripts/layout_picture.tcl with DATABASE and PICTURE in the environment
set database $::env(DATABASE)
set picture $::env(PICTURE)
set width_px [expr {[info exists ::env(WIDTH_PX)] ? $::env(WIDTH_PX) : 900}]
read_db $database
set block [ord::get_db_block]

# Scale the die to the picture
set die [$block getDieArea]
set unit [[$block getDataBase] getDbuPerMicron]
set die_width [expr {double([$die xMax] - [$die xMin]) / $unit}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $unit}]
set legend_px 170
set scale [expr {($width_px - $legend_px) / $die_width}]
set height_px [expr {int($die_height * $scale)}]
puts "picture: $database, $die_width x $die_height um, $width_px x $height_px px"

# Pick a colour for each unit, by the first level of the instance name
set palette {#1f77b4 #ff7f0e #2ca02c #d62728 #9467bd #8c564b #e377c2 #bcbd22 #17becf #7f7f7f #393b79 #637939 #8c6d31 #843c39 #7b4173 #3182bd #e6550d #31a354 #756bb1 #636363}
set colours [dict create]
proc colour_of {name} {
    global palette colours
    set unit [lindex [split $name /] 0]
    if {[llength [split $name /]] == 1} {
        set unit top
    }
    regsub -all {\\?\[[0-9]+\\?\]} $unit {} unit
    regsub -all {\\} $unit {} unit
    if {![dict exists $colours $unit]} {
        dict set colours $unit [lindex $palette [expr {[dict size $colours] % [llength $palette]}]]
    }
    return [dict get $colours $unit]
}

# Draw every instance as a box, macros and blocks outlined
set svg [open $picture.svg w]
puts $svg "<svg xmlns='http://www.w3.org/2000/svg' width='$width_px' height='$height_px'>"
puts $svg "<rect width='$width_px' height='$height_px' fill='white'/>"
puts $svg "<rect width='[expr {$width_px - $legend_px}]' height='$height_px' fill='white' stroke='black'/>"
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST ENDCAP}} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] - [$die xMin]) * $scale / $unit}]
    set y [expr {$height_px - ([$box yMax] - [$die yMin]) * $scale / $unit}]
    set w [expr {max(0.6, [$box getDX] * $scale / $unit)}]
    set h [expr {max(0.6, [$box getDY] * $scale / $unit)}]
    if {[$master isBlock]} {
        puts $svg [format "<rect x='%.1f' y='%.1f' width='%.1f' height='%.1f' fill='#d9d9d9' stroke='black' stroke-width='1.5'/>" $x $y $w $h]
        puts $svg [format "<text x='%.1f' y='%.1f' font-size='12' font-family='DejaVu Sans'>%s</text>" [expr {$x + 3}] [expr {$y + 14}] [$inst getName]]
    } else {
        puts $svg [format "<rect x='%.1f' y='%.1f' width='%.1f' height='%.1f' fill='%s'/>" $x $y $w $h [colour_of [$inst getName]]]
        incr cells
    }
}

# Label the units beside the die
set row 0
set left [expr {$width_px - $legend_px + 8}]
dict for {unit colour} $colours {
    incr row
    puts $svg "<rect x='$left' y='[expr {$row * 16 - 10}]' width='11' height='11' fill='$colour'/>"
    puts $svg "<text x='[expr {$left + 16}]' y='[expr {$row * 16}]' font-size='12' font-family='DejaVu Sans'>$unit</text>"
}
puts $svg "</svg>"
close $svg
puts "picture: $cells cells in [dict size $colours] units"

# Convert to PNG
exec convert -font DejaVu-Sans $picture.svg -colors 48 PNG8:$picture
file delete $picture.svg
puts "picture: wrote $picture"
