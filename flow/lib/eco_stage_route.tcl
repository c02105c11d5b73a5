# Routing procedures of an ECO on a routed database, named by the ECO
# ($::eco_name), for ECO 2 on. flow/lib/eco_route.tcl holds the same
# procedures as ECO 1 ran them and stays as released.
#
# Every net that keeps its wires is held as special wiring, without its
# guides, while the router runs: the router then routes only the nets without
# wires and treats the held shapes as fixed, where on its own it would work
# over every net again. The held nets' own wires are detached, since the
# router rewrites the wiring of the nets that it holds, and are attached again
# afterwards with their guides. The router writes access points back for
# every pin and stops on those that the database already holds, so they are
# cleared first and the router makes them anew. The router keeps its copy of
# the design for the rest of a session, so one session routes once.

proc clear_access_points {} {
    global block db
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
    }
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    for {set index 0} {$index < [llength [$mpin getPinAccess]]} {incr index} {
                        $mpin clearPinAccess $index
                    }
                }
            }
        }
    }
}

proc hold_nets {} {
    global block
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set guides {}
        foreach guide [$net getGuides] {
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
                [$guide isConnectedToTerm] [$guide isJumper]]
        }
        set swire [odb::dbSWire_create $net ROUTED]
        $itr begin [$net getWire]
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    set point [odb::dbWirePathShape_point_get $path_shape]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
            }
        }
        set wire [$net getWire]
        $wire detach
        $net setSpecial
        $net clearGuides
        lappend held [list $net $swire $guides $wire]
    }
    return $held
}

proc release_nets {held} {
    foreach item $held {
        lassign $item net swire guides wire
        odb::dbSWire_destroy $swire
        $net clearSpecial
        $wire attach $net
        foreach guide $guides {
            lassign $guide layer via_layer box congested connected jumper
            set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $copy setIsConnectedToTerm $connected
            $copy setIsJumper $jumper
        }
    }
}

proc route_arguments {} {
    set arguments {}
    append_env_var arguments dbProcessNode -db_process_node 1
    append_env_var arguments OR_SEED -or_seed 1
    append_env_var arguments OR_K -or_k 1
    append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
    return $arguments
}

proc routing_left {} {
    global block
    set left {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend left $net
        }
    }
    return $left
}

# One routing round: every net with wires is held, the rest are routed.
# Returns the names of the nets routed.
proc route_round {label report} {
    clear_access_points
    set held [hold_nets]
    set names [lmap net [routing_left] { $net getName }]
    puts "$::eco_name: $label, [llength $held] nets held with their wires, [llength $names] to route"
    detailed_route -droute_end_iter $::env(NLC_ECO_ROUTE_ITERATIONS) -output_drc $report -verbose 1 {*}[route_arguments]
    release_nets $held
    return $names
}

# A net routed again gets a fresh global route: reconnecting one of its pins
# inside an incremental session marks it for the global router, which writes
# new guides for it.
proc unroute {names} {
    global block
    global_route -start_incremental
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            set iterm [lindex [$net getITerms] 0]
            if {$iterm ne ""} {
                $iterm disconnect
                $iterm connect $net
            }
            incr count
        }
    }
    global_route -end_incremental
    return $count
}

# The router keeps ordinary spacing to the held wires, which it sees as fixed
# shapes, but not corner-to-corner spacing. Its checker, run in a fresh
# session on the finished wiring around the routed nets, sees every net as
# wires. A marker that involves no net routed by the ECO is not the ECO's and
# is left to sign-off.
proc routed_regions {names} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    set tile [expr {30 * $dbu}]
    set margin [expr {2 * $dbu}]
    set die [$block getDieArea]
    set tiles [dict create]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        if {![llength $xs]} {
            continue
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        for {set tx [expr {max(0, [lindex $xs 0] - $margin) / $tile}]} {$tx <= ([lindex $xs end] + $margin) / $tile} {incr tx} {
            for {set ty [expr {max(0, [lindex $ys 0] - $margin) / $tile}]} {$ty <= ([lindex $ys end] + $margin) / $tile} {incr ty} {
                dict set tiles $tx,$ty 1
            }
        }
    }
    set boxes {}
    foreach key [lsort [dict keys $tiles]] {
        lassign [split $key ,] tx ty
        lappend boxes [list [expr {$tx * $tile}] [expr {$ty * $tile}] \
            [expr {min(($tx + 1) * $tile + $margin, [$die xMax])}] [expr {min(($ty + 1) * $tile + $margin, [$die yMax])}]]
    }
    return $boxes
}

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
    # origin, and reports false markers where a shape crosses a tile's edge:
    # seen within 12 nm of the edge between two nets, and within 36 nm on one
    # net. Such markers, shorts aside, are listed but not acted on; the kit's
    # deck and sign-off's own router check see the true geometry.
    global block
    set grid_x [[$block getGCellGrid] getGridX]
    set grid_y [[$block getGCellGrid] getGridY]
    set tile_x [expr {7 * ([lindex $grid_x 1] - [lindex $grid_x 0])}]
    set tile_y [expr {7 * ([lindex $grid_y 1] - [lindex $grid_y 0])}]
    set dbu [$block getDbUnitsPerMicron]
    set near_pair [expr {0.015 * $dbu}]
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
            set at_edge [expr {$type ne "Short" && $edge_distance <= ([llength $nets] > 1 ? $near_pair : $near_single)}]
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

# Writes the database that the flow's finishing stage starts from, once no
# net is left without wires.
proc eco_finish {} {
    global block
    check_antennas -report_file $::env(REPORTS_DIR)/${::eco_name}_antennas.log
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
            && [$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    if {[llength $unrouted] || ![design_is_routed]} {
        fail "[llength $unrouted] nets are left without wires: [lrange $unrouted 0 9]"
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    write_db $::env(RESULTS_DIR)/5_route.odb
    puts "$::eco_name: written [file tail $::env(RESULTS_DIR)]/5_route.odb"
}
