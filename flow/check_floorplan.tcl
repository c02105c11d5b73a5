# Placed design and flow settings against the floorplan and scan targets

read_db $::env(NLC_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set ::failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# outline
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [odb::Points_size $points]} {incr i} {
    set point [odb::Points_get $points $i]
    lappend corners [list [odb::Point_x $point] [odb::Point_y $point]]
}
set corners [lsort -unique $corners]
set expected [list {0 0} [list $width 0] [list $width $notch_y] [list $notch_x $notch_y] \
    [list $notch_x $height] [list 0 $height]]
if {$corners ne [lsort -unique $expected]} {
    fail "outline: die polygon $corners is not the L of the box"
}
if {$width != $height} {
    fail "outline: box [um $width] x [um $height] um is not square"
}

# starting utilization
set target $::env(NLC_START_UTILIZATION)
set property [odb::dbDoubleProperty_find $block nlc_start_utilization]
if {$property eq "NULL"} {
    fail "utilization: the floorplan left no starting figure"
} else {
    set start [$property getValue]
    if {abs($start - $target) > 1.0} {
        fail [format "utilization: starting %.1f%%, target %s%%" $start $target]
    }
    set area [[odb::dbDoubleProperty_find $block nlc_start_area] getValue]
    puts [format "utilization: starting %.1f%% of the L, %.0f um2 in a box of %.2f um" $start $area [um $width]]
}

# notch keep-outs
# Signal wires are kept out by the obstructions on every routing layer, which
# are checked here, and sign-off traces the routed wires themselves.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
        fail "notch: row [$row getName] reaches into it"
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box xMax] > $notch_x && [$box yMax] > $notch_y} {
        fail "notch: instance [$inst getName] lies in it"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
                fail "notch: [$net getName] has a strap or via in it"
                break
            }
        }
    }
}
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y && [$box xMax] >= $width && [$box yMax] >= $height} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0 && [$layer getName] ni $blocked} {
        fail "notch: no routing obstruction on [$layer getName]"
    }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $notch_x && [$box yMin] <= $notch_y && [$box xMax] >= $width && [$box yMax] >= $height} {
        set placement_blocked 1
    }
}
if {!$placement_blocked} {
    fail "notch: no placement blockage"
}

# pins
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        return ""
    }
    return [[lindex $bpins 0] getBBox]
}

set sides {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[regexp {^(in_|core_clk$|core_rst_n$)} $name]} {
        set side west
    } elseif {[regexp {^out_} $name]} {
        set side notch
    } else {
        set side south
    }
    set box [pin_box $name]
    if {$box eq ""} {
        fail "pins: $name is not placed"
        continue
    }
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch $side {
        west {
            set ok [expr {[$box xMin] == 0 && $y >= 8 && $y <= 36}]
        }
        notch {
            set ok [expr {[$box yMax] == $notch_y && $x >= 0.6 * [um $width] && $x <= 0.85 * [um $width]}]
        }
        south {
            set ok [expr {[$box yMin] == 0 && $x >= 20 && $x <= 65}]
        }
    }
    if {!$ok} {
        fail [format "pins: %s at (%.2f, %.2f) is off its place on the %s edge" $name $x $y $side]
    }
    dict incr sides $side
}
puts "pins: $sides"

# SRAM columns
# The west column stands on the core's west edge, mirrored, and the other on
# the core's notch edge, unmirrored, so that both face the logic between them.
# Both stand above the south band.
set inset [[$block getCoreArea] xMin]
set columns [dict create \
    ref_a {west MY} cap0_a {west MY} cap0_b {west MY} \
    ref_b {notch R0} cap1_a {notch R0} cap1_b {notch R0}]
set south_band [expr {0.2 * $height}]
set stacks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set column ""
    dict for {tag place} $columns {
        if {[string match "*$tag*" $name]} {
            set column $place
        }
    }
    if {$column eq ""} {
        fail "macros: $name belongs to no column"
        continue
    }
    lassign $column edge orientation
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
        fail "macros: $name is [$inst getOrient], its column needs $orientation"
    }
    if {$edge eq "west" && [$box xMin] != $inset} {
        fail "macros: $name is [um [expr {[$box xMin] - $inset}]] um off the west edge"
    }
    if {$edge eq "notch" && [$box xMax] != $notch_x - $inset} {
        fail "macros: $name is [um [expr {$notch_x - $inset - [$box xMax]}]] um off the notch edge"
    }
    if {[$box yMin] < $south_band} {
        fail "macros: $name reaches down into the south band"
    }
    dict lappend stacks $edge [list [$box yMin] [$box yMax] $name]
}

# Stacked SRAMs keep 0.96 um apart, or the router cannot reach the lowest pin
# of the upper one beside the M4 obstruction of the lower one.
dict for {edge stack} $stacks {
    set below ""
    foreach entry [lsort -integer -index 0 $stack] {
        lassign $entry bottom top name
        if {$below ne "" && $bottom - [lindex $below 1] < round(0.96 * $dbu)} {
            fail "macros: $name stands [um [expr {$bottom - [lindex $below 1]}]] um above [lindex $below 2]"
        }
        set below $entry
    }
}
set channels 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr channels
    }
}
if {$channels < 2} {
    fail "macros: $channels hold buffer channels, expected one in front of each column"
}

# scan flops
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        fail "scan: [$inst getName] is a plain $master"
    } elseif {[string match SDFH* $master]} {
        incr flops
        foreach pin {SE SI} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} {
                fail "scan: [$inst getName]/$pin is unconnected"
            }
        }
    }
}
puts "scan: $flops scan flops"

# scan chains
# Once stitched, chain k runs from scan_in[k] to scan_out[k] through scan
# flops, clocked by core_clk for chains 0 to 14 and fabric_clk for 15, and
# no chain ends on a synchronizer's first stage.
set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
    set driver [[[$block findBTerm scan_out\[$chain\]] getNet] getFirstOutput]
    if {$driver ne "NULL" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        incr stitched
    }
}
if {$stitched == 0} {
    puts "scan: chains not stitched yet"
} else {
    source $::env(NLC_ROOT)/flow/lib/scan.tcl
    set problems [check_scan_chains]
    foreach problem $problems {
        fail "scan: $problem"
    }
    puts "scan: $stitched of 16 chains stitched, [llength $problems] problems traced"
}

# routing layers
# Signals route on M2 to M7, supply alone goes above M7, and the block's
# supply pins are on M9.
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
    fail "layers: signals route on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M2 to M7"
}
set top_signal [[$tech findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[$layer getName] ne "M9"} {
                    fail "layers: supply pin [$bterm getName] on [$layer getName]"
                }
            } elseif {[$layer getRoutingLevel] > $top_signal || [$layer getRoutingLevel] < 2} {
                fail "layers: signal pin [$bterm getName] on [$layer getName]"
            }
        }
    }
}
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict set supply_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    if {![dict exists $supply_layers $layer]} {
        fail "layers: no supply straps on $layer"
    }
}
puts "layers: supply on [lsort [dict keys $supply_layers]]"

puts "check_floorplan: $::failures failures"
exit [expr {$::failures > 0}]
