# Pins on the west edge, the south edge and the notch edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set notch_y [expr {double([$die dy]) / $dbu / 2}]

# Port names in order, bus bits from 0 up
proc port_names {args} {
    set names {}
    foreach base $args {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {$name eq $base} {
                lappend bits [list 0 $name]
            } elseif {[regexp {^(.+)\[([0-9]+)\]$} $name -> stem index] && $stem eq $base} {
                lappend bits [list $index $name]
            }
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend names [lindex $bit 1]
        }
    }
    return $names
}

# Spreads the pins evenly over the tracks between start and end. A west pin
# is an M4 stub from x = 0, a south or notch pin an M3 stub that ends on its
# edge. All of them lie in the margin outside the core, clear of the grid.
proc place_row {names edge start end notch_y} {
    set tracks {}
    if {$edge eq "west"} {
        for {set y [expr {0.012 + 0.048 * ceil(($start - 0.012) / 0.048)}]} {$y <= $end} {set y [expr {$y + 0.048}]} {
            lappend tracks $y
        }
    } else {
        for {set x [expr {0.009 + 0.036 * ceil(($start - 0.009) / 0.036)}]} {$x <= $end} {set x [expr {$x + 0.036}]} {
            lappend tracks $x
        }
    }
    set count [llength $names]
    if {[llength $tracks] < $count} {
        error "pins: $count pins need more than the [llength $tracks] tracks on the $edge edge"
    }
    set spacing [expr {double([llength $tracks] - 1) / max($count - 1, 1)}]
    for {set i 0} {$i < $count} {incr i} {
        set track [lindex $tracks [expr {round($i * $spacing)}]]
        switch $edge {
            west {
                place_pin -pin_name [lindex $names $i] -layer M4 -location [list 0.25 $track] -pin_size {0.5 0.024}
            }
            south {
                place_pin -pin_name [lindex $names $i] -layer M3 -location [list $track 0.25] -pin_size {0.018 0.5}
            }
            notch {
                place_pin -pin_name [lindex $names $i] -layer M3 -location [list $track [expr {$notch_y - 0.25}]] \
                    -pin_size {0.018 0.5}
            }
        }
    }
}

# sample input, west edge low
# The clock and reset sit in the middle of the data bits.
set data [port_names in_data]
place_row [concat [port_names in_valid in_pilot] [lrange $data 0 11] [port_names core_clk core_rst_n] \
    [lrange $data 12 end]] west 8 36 $notch_y

# corrected samples, on the notch edge facing the channelizer
place_row [port_names out_valid out_pilot out_data] notch [expr {0.6 * $width}] [expr {0.85 * $width}] $notch_y

# configuration, fabric clock and reset, and scan on the south edge
place_row [port_names cfg_in_tvalid cfg_in_tlast cfg_in_tready cfg_in_tdata fabric_clk fabric_rst_n \
    cfg_out_tdata cfg_out_tvalid cfg_out_tlast cfg_out_tready scan_en scan_in scan_out] south 20 65 $notch_y

# every port placed
set unplaced 0
foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
        puts "pins: [$bterm getName] is not placed"
        incr unplaced
    }
}
if {$unplaced} {
    error "pins: $unplaced ports left unplaced"
}
