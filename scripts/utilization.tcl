# Utilization of the L at the floorplan and after placement

set target 54.0
set tolerance 2.0

# Standard cells and SRAMs over the L. Taps, fill and decap have no signal
# pins and are reported apart, as the starting figure counts only the
# synthesized cells after the scan swap.
proc l_utilization {path placed} {
    if {![file exists $path]} {
        error "no database $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]

    set points [[$block getDieAreaPolygon] getPoints]
    set count [odb::Points_size $points]
    set area 0.0
    for {set i 0} {$i < $count} {incr i} {
        set this [odb::Points_get $points $i]
        set next [odb::Points_get $points [expr {($i + 1) % $count}]]
        set area [expr {$area + double([odb::Point_x $this]) * [odb::Point_y $next] \
            - double([odb::Point_x $next]) * [odb::Point_y $this]}]
    }
    set l_area [expr {abs($area) / 2 / $dbu / $dbu}]
    set die [$block getDieArea]
    set box_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
    if {abs($l_area - 0.75 * $box_area) > 1.0} {
        error [format "die of %s is %.0f um2, not the L of its %.0f um2 box" [file tail $path] $l_area $box_area]
    }

    set cells 0.0
    set srams 0.0
    set physical 0.0
    set sram_count 0
    set plain 0
    set unplaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set srams [expr {$srams + $size}]
            incr sram_count
            continue
        }
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            set physical [expr {$physical + $size}]
            continue
        }
        set cells [expr {$cells + $size}]
        if {[string match DFF* [$master getName]]} {
            incr plain
        }
        if {$placed && ![$inst isPlaced]} {
            incr unplaced
        }
    }
    if {$sram_count != 6} {
        error "[file tail $path] holds $sram_count SRAMs, expected six"
    }
    if {$plain} {
        error "[file tail $path] holds $plain plain flops, so the scan swap has not run"
    }
    if {$unplaced} {
        error "[file tail $path] has $unplaced standard cells unplaced"
    }
    set property [odb::dbDoubleProperty_find $block nlc_start_utilization]
    set flow [expr {$property eq "NULL" ? "" : [$property getValue]}]
    odb::dbDatabase_destroy $db
    return [dict create l_area $l_area cells $cells srams $srams physical $physical flow $flow \
        pct [expr {100 * ($cells + $srams) / $l_area}]]
}

set floorplan_path $::env(NLC_FLOORPLAN_DB)
set placed_path $::env(NLC_PLACED_DB)
if {[catch {
    set start [l_utilization $floorplan_path 0]
    set placed [l_utilization $placed_path 1]
} problem]} {
    puts "utilization: FAIL, $problem"
    exit 1
}

foreach {label figures path} [list floorplan $start $floorplan_path placed $placed $placed_path] {
    dict with figures {
        puts [format "utilization: %s %s, %.0f um2 of cells and %.0f um2 of SRAMs in an L of %.0f um2 (%.0f um2 of taps, fill and decap apart)" \
            $label [file tail $path] $cells $srams $l_area $physical]
    }
}
if {[dict get $start flow] ne ""} {
    puts [format "utilization: the floorplan step recorded %.2f%% from the netlist" [dict get $start flow]]
}
puts [format "FIGURE start_utilization_pct %.2f" [dict get $start pct]]
puts [format "FIGURE placed_utilization_pct %.2f" [dict get $placed pct]]

set verdict [expr {abs([dict get $start pct] - $target) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "utilization: %s, starting %.1f%% (target %.0f%% +/- %.0f), placed %.1f%%" \
    $verdict [dict get $start pct] $target $tolerance [dict get $placed pct]]
exit [expr {$verdict ne "PASS"}]
