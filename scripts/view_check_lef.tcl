# Hand-off LEF against the floorplan database: outline, notch, obstructions, pins

set failures 0
proc fail {text} {
    puts "view_check_lef: FAIL, $text"
    incr ::failures
}
foreach path [list $::env(NLC_FLOORPLAN_DB) $::env(NLC_LEF)] {
    if {![file exists $path]} {
        puts "view_check_lef: FAIL, no file $path"
        exit 1
    }
}

read_db $::env(NLC_FLOORPLAN_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]

# notch from the die polygon: the box corner that the L leaves out
set points [[$block getDieAreaPolygon] getPoints]
set xs {}
set ys {}
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend xs [$point getX]
    lappend ys [$point getY]
    lappend corners [list [$point getX] [$point getY]]
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
if {[llength $xs] != 3 || [llength $ys] != 3} {
    puts "view_check_lef: FAIL, the floorplan's outline is not an L"
    exit 1
}
set notch_x [lindex $xs 1]
set notch_y [lindex $ys 1]
if {[list $width $height] in $corners} {
    puts "view_check_lef: FAIL, the floorplan's notch is not at the northeast corner"
    exit 1
}
puts [format "view_check_lef: floorplan box %.3f x %.3f um, notch from %.3f %.3f um" \
    [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] [ord::dbu_to_microns $notch_x] [ord::dbu_to_microns $notch_y]]

# Side of a pin box: west at x = 0, south at y = 0, notch on the notch's lower edge.
proc side {box} {
    upvar notch_x notch_x notch_y notch_y width width height height
    if {[$box xMin] == 0} { return west }
    if {[$box yMin] == 0} { return south }
    if {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} { return notch }
    if {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} { return notch_west }
    if {[$box yMax] == $height} { return north }
    if {[$box xMax] == $width} { return east }
    return inside
}

set expected {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set expected [$bterm getName] [list [[$box getTechLayer] getName] [side $box] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# the LEF, read by OpenROAD's own reader
read_lef $::env(NLC_LEF)
set master [[ord::get_db] findMaster nlc]
if {$master eq "NULL"} {
    puts "view_check_lef: FAIL, no macro nlc in $::env(NLC_LEF)"
    exit 1
}
if {[$master getWidth] != $width || [$master getHeight] != $height} {
    fail "macro size [$master getWidth] x [$master getHeight], floorplan $width x $height dbu"
}
if {[$master getType] ne "BLOCK"} {
    fail "macro class [$master getType]"
}

# pins
set checked 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        if {[lsort -unique $layers] ne "M9"} {
            fail "supply pin $name on [lsort -unique $layers], not M9"
        }
        continue
    }
    if {![dict exists $expected $name]} {
        fail "pin $name is not a port of the floorplan"
        continue
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend boxes [list [[$box getTechLayer] getName] [side $box] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $boxes] != 1 || [lindex $boxes 0] ne [dict get $expected $name]} {
        fail "pin $name is $boxes in the LEF, [dict get $expected $name] in the floorplan"
    }
    dict unset expected $name
    incr checked
}
if {[dict size $expected]} {
    fail "ports missing from the LEF: [dict keys $expected]"
}
foreach supply {VDD VSS} {
    if {[$master findMTerm $supply] eq "NULL"} {
        fail "no supply pin $supply"
    }
}

# obstructions: M1 to M7 cover the L exactly, nothing in the notch
set covered {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
        fail "obstruction on $layer at [$box xMin] [$box yMin] [$box xMax] [$box yMax] reaches into the notch"
    }
    dict lappend covered $layer [expr {wide([$box getDX]) * [$box getDY]}]
}
set l_area [expr {wide($width) * $height - wide($width - $notch_x) * ($height - $notch_y)}]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set area [expr {[dict exists $covered $layer] ? [tcl::mathop::+ {*}[dict get $covered $layer]] : 0}]
    if {$area != $l_area} {
        fail "obstruction on $layer covers $area dbu2, the L $l_area"
    }
}
# OpenROAD skips OVERLAP because the kit's technology LEF leaves it out, so its polygon is read as text.
set file [open $::env(NLC_LEF)]
set text [read $file]
close $file
set polygon {}
foreach corner $corners {
    lappend polygon [format %g [ord::dbu_to_microns [lindex $corner 0]]] [format %g [ord::dbu_to_microns [lindex $corner 1]]]
}
if {[lindex $corners 0] eq [lindex $corners end]} {
    set polygon [lrange $polygon 0 end-2]
}
if {![regexp {LAYER OVERLAP ;\s+POLYGON ([^;]*);} $text -> overlap] || [string trim $overlap] ne [join $polygon " "]} {
    fail "the OVERLAP polygon is not the floorplan's L ([join $polygon " "])"
}

puts "view_check_lef: $checked signal pins compared, obstructions on M1 to M7 over the L, OVERLAP [join $polygon " "]"
if {$failures} {
    exit 1
}
puts "view_check_lef: PASS"
