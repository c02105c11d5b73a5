# The router's checker around an ECO's routed nets, for ECO 3 on: this is
# routed_markers of flow/lib/eco_stage_route.tcl, which ECO 2 runs as it ran
# it, except that a marker between two nets at a checker tile's edge is acted
# on. Sourced after flow/lib/eco_stage_route.tcl, whose procedure it replaces.

proc routed_markers {pass names check} {
    set routed [dict create]
    foreach name $names {
        dict set routed $name 1
    }
    set boxes [routed_regions $check]
    puts "$::eco_name: check $pass in [llength $boxes] tiles around [llength $check] nets"
    set prefix $::env(REPORTS_DIR)/${::eco_name}_check_$pass
    foreach old [glob -nocomplain ${prefix}_*.rpt] {
        file delete $old
    }
    set file [open $prefix.boxes w]
    puts $file [join $boxes \n]
    close $file
    set ::env(NLC_ECO_DB) $::env(RESULTS_DIR)/5_5_${::eco_name}_routed.odb
    set ::env(NLC_ECO_BOXES) $prefix.boxes
    set ::env(NLC_ECO_REPORT_PREFIX) $prefix
    if {[catch {exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit \
            $::env(NLC_ROOT)/flow/lib/eco_check_drc.tcl > $prefix.log 2>@1}]} {
        fail "the router's checker stopped, see $prefix.log"
    }
    # The checker works in tiles of 7 global routing cells from the grid's
    # origin, and reports false markers where a shape crosses a tile's edge,
    # seen within 36 nm of the edge on one net. Such markers are listed but
    # not acted on; the kit's deck and sign-off's own router check see the
    # true geometry. A marker between two nets is acted on wherever it lies:
    # five such markers within 12 nm of a tile's edge, which ECO 2's
    # procedures left alone, were real in sign-off's router check.
    global block
    set grid_x [[$block getGCellGrid] getGridX]
    set grid_y [[$block getGCellGrid] getGridY]
    set tile_x [expr {7 * ([lindex $grid_x 1] - [lindex $grid_x 0])}]
    set tile_y [expr {7 * ([lindex $grid_y 1] - [lindex $grid_y 0])}]
    set dbu [$block getDbUnitsPerMicron]
    set near_single [expr {0.04 * $dbu}]
    set markers [dict create]
    set edge_markers [dict create]
    for {set index 1} {$index <= [llength $boxes]} {incr index} {
        if {![file exists ${prefix}_$index.rpt]} {
            fail "no report ${prefix}_$index.rpt from the router's checker"
        }
        set handle [open ${prefix}_$index.rpt]
        set text [read $handle]
        close $handle
        set found [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = [^\n]* on Layer (\S+)} $text]
        if {[regexp -all {violation type} $text] != [llength $found] / 4} {
            fail "unreadable marker in ${prefix}_$index.rpt"
        }
        set boxes_found [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
        if {[llength $boxes_found] / 5 != [llength $found] / 4} {
            fail "unreadable marker box in ${prefix}_$index.rpt"
        }
        set marker_index 0
        foreach {- type sources layer} $found {
            lassign [lrange $boxes_found [expr {5 * $marker_index + 1}] [expr {5 * $marker_index + 4}]] x0 y0 x1 y1
            incr marker_index
            set edge_distance [expr {min($tile_x, $tile_y)}]
            foreach value [list $x0 $x1] {
                set offset [expr {round($value * $dbu - [lindex $grid_x 0]) % $tile_x}]
                set edge_distance [expr {min($edge_distance, $offset, $tile_x - $offset)}]
            }
            foreach value [list $y0 $y1] {
                set offset [expr {round($value * $dbu - [lindex $grid_y 0]) % $tile_y}]
                set edge_distance [expr {min($edge_distance, $offset, $tile_y - $offset)}]
            }
            # A wire against a cell is the ECO's too: no held wire met a cell
            # before it, so the cell is new or the wire was routed here.
            set nets {}
            set ours 0
            set cell 0
            foreach source $sources {
                if {[string match net:* $source]} {
                    set name [string range $source 4 end]
                    lappend nets $name
                    if {[dict exists $routed $name]} {
                        set ours 1
                    }
                } elseif {[string match inst:* $source]} {
                    set ours 1
                    set cell 1
                }
            }
            set nets [lsort -unique $nets]
            set at_edge [expr {$type ne "Short" && [llength $nets] <= 1 && $edge_distance <= $near_single}]
            if {$ours && $at_edge} {
                dict set edge_markers [list $type $layer $nets $x0 $y0] 1
            } elseif {$ours && ![dict exists $markers [list $type $layer $nets]]} {
                dict set markers [list $type $layer $nets] [list $x0 $y0 $x1 $y1 $cell]
            }
        }
    }
    foreach marker [dict keys $edge_markers] {
        puts "$::eco_name:   at a checker tile edge, left to sign-off: $marker"
    }
    return $markers
}
