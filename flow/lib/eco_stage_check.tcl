# One pass of the router's checker on an ECO's routed database, named by
# NLC_ECO_NAME (flow/lib/eco_cones.tcl writes 5_5_<name>_routed.odb and the
# nets that it routed).
# Where a marker involves a net that the ECO routed, that net loses its wires,
# gets a fresh global route and is routed again with the rest held, and the
# database is written for the next pass. A pass that finds no such marker,
# and the last pass, write 5_route.odb for the flow's finishing stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_$::env(NLC_ECO_NAME)_routed.odb 5_route_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(FASTROUTE_TCL)
set ::eco_name $::env(NLC_ECO_NAME)

proc fail {message} {
    puts "$::eco_name: FAIL, $message"
    exit 1
}

source $::env(NLC_ROOT)/flow/lib/eco_stage_route.tcl
source $::env(NLC_ROOT)/flow/lib/eco_stage_markers.tcl

set pass $::env(NLC_ECO_PASS)
set passes $::env(NLC_ECO_CHECK_PASSES)
set routed_file $::env(RESULTS_DIR)/${::eco_name}_routed_nets.txt
set last_file $::env(RESULTS_DIR)/${::eco_name}_last_routed.txt
if {![file exists $routed_file]} {
    fail "no list of routed nets $routed_file"
}
set file [open $routed_file]
set routed [lsort -unique [split [string trim [read $file]] \n]]
close $file
if {![llength $routed]} {
    fail "the list of routed nets $routed_file is empty"
}
# The first pass checks around every routed net, later ones around those that
# the pass before routed.
set check $routed
if {$pass > 1} {
    set file [open $last_file]
    set check [split [string trim [read $file]] \n]
    close $file
}

# The database escapes the brackets of a bus bit's name (data\[3\]), the
# checker's report does not (data[3]). A name from a report is looked up in
# both forms, and the routed nets are known by both.
proc db_name {name} {
    global block
    if {[$block findNet $name] ne "NULL"} {
        return $name
    }
    set escaped [string map {[ \\[ ] \\]} $name]
    if {[$block findNet $escaped] ne "NULL"} {
        return $escaped
    }
    fail "no net '$name' in the database"
}
set known $routed
foreach name $routed {
    lappend known [string map {\\[ [ \\] ]} $name]
}
set known [lsort -unique $known]

set markers [routed_markers $pass $known $check]
set routed_set [dict create]
foreach name $known {
    dict set routed_set $name 1
}
# A marker that two earlier passes of this ECO found too, each with the same
# nets or within 0.3 um, has survived its ECO net's routing beside the
# obstruction twice. Then every one of its nets is routed again, held ones
# too, and so is every signal net with a pin on a cell under the marker: the
# held nets' own shapes then move, and the pins of one cell get their access
# together. A held clock net keeps its wires, and the marker's box is an
# obstruction as on the first finding. (Escalating at the first repeat made
# each pass route dozens of held nets in the parser's dense region again and
# left 15 markers after eight passes, against 4 in a build without it.)
set seen_file $::env(RESULTS_DIR)/${::eco_name}_markers_seen.txt
set seen {}
if {$pass > 1} {
    if {![file exists $seen_file]} {
        fail "no list of earlier markers $seen_file"
    }
    set file [open $seen_file]
    foreach line [split [string trim [read $file]] \n] {
        if {$line ne ""} {
            if {[llength $line] != 8} {
                fail "unreadable marker '$line' in $seen_file"
            }
            lappend seen $line
        }
    }
    close $file
}
set seen_before $seen
# The number of earlier passes that found the marker
proc found_before {seen marker x0 y0 x1 y1} {
    set passes [dict create]
    foreach earlier $seen {
        lassign $earlier earlier_pass type layer nets ex0 ey0 ex1 ey1
        if {[list $type $layer $nets] eq $marker
            || ($x0 <= $ex1 + 0.3 && $ex0 <= $x1 + 0.3 && $y0 <= $ey1 + 0.3 && $ey0 <= $y1 + 0.3)} {
            dict set passes $earlier_pass 1
        }
    }
    return [dict size $passes]
}
# Signal nets with a pin on a cell that overlaps the box, in microns
proc nets_under {x0 y0 x1 y1} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] <= $x1 * $dbu && $x0 * $dbu <= [$box xMax] && [$box yMin] <= $y1 * $dbu && $y0 * $dbu <= [$box yMax]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
                    lappend found [$net getName]
                }
            }
        }
    }
    return $found
}
# At first only the ECO's own nets move. The router sees a held wire's
# corners only as fixed shapes and keeps no corner spacing to them, so where a
# marker pairs an ECO net with a held one, the ECO net is routed again with an
# obstruction on the marker's layer over the marker's box, grown by the corner
# spacing of 20 nm: the router keeps ordinary spacing to it. The obstructions
# are removed once the round is routed, and kept in a list that every later
# pass places again, so that a net cannot go back to a place that an earlier
# pass took it from. Where every net of a marker is the ECO's, all of them are
# routed again together, and so is every net of a short, which a held wire
# over a new cell's pin gives, of a marker against a cell and of a marker
# found in two earlier passes.
set names {}
set obstruction_file $::env(RESULTS_DIR)/${::eco_name}_obstructions.txt
set obstructions {}
if {[file exists $obstruction_file]} {
    set file [open $obstruction_file]
    foreach line [split [string trim [read $file]] \n] {
        if {[llength $line] != 5} {
            fail "unreadable obstruction '$line' in $obstruction_file"
        }
        lappend obstructions $line
    }
    close $file
}
set earlier [llength $obstructions]
set dbu [$block getDbUnitsPerMicron]
set grow [expr {round(0.02 * $dbu)}]
dict for {marker box} $markers {
    lassign $marker type layer nets
    set ours {}
    set held 0
    foreach name $nets {
        if {[dict exists $routed_set $name]} {
            lappend ours $name
        } else {
            set held 1
        }
    }
    lassign $box x0 y0 x1 y1 cell
    set found [found_before $seen_before $marker $x0 $y0 $x1 $y1]
    set again [expr {$found >= 2}]
    set under {}
    if {$again} {
        set under [nets_under $x0 $y0 $x1 $y1]
    }
    puts "$::eco_name:   $marker at $x0 $y0 $x1 $y1[expr {$cell ? ", against a cell" : ""}][expr {$found ? ", found in $found earlier passes" : ""}][expr {$again ? ", with [llength $under] pins of cells under it" : ""}]"
    # A held clock net keeps its wires: the clock tree stays as it was.
    set held_clock 0
    if {$cell || $type eq "Short"} {
        lappend names {*}$nets {*}$under
    } elseif {$again} {
        foreach name $nets {
            if {![dict exists $routed_set $name] && [[$block findNet [db_name $name]] getSigType] eq "CLOCK"} {
                set held_clock 1
            } else {
                lappend names $name
            }
        }
        lappend names {*}$under
    } else {
        lappend names {*}$ours
    }
    lappend seen [list $pass $type $layer $nets $x0 $y0 $x1 $y1]
    if {$held && !$cell && $type ne "Short" && (!$again || $held_clock)} {
        lappend obstructions [list $layer \
            [expr {round($x0 * $dbu) - $grow}] [expr {round($y0 * $dbu) - $grow}] \
            [expr {round($x1 * $dbu) + $grow}] [expr {round($y1 * $dbu) + $grow}]]
    }
}
set names [lsort -unique $names]
puts "$::eco_name: check $pass finds [dict size $markers] markers on the routed nets or new cells, [llength $names] nets to route again, [expr {[llength $obstructions] - $earlier}] markers beside held wires"
file delete $::env(RESULTS_DIR)/${::eco_name}_checked
if {![dict size $markers] || $pass == $passes} {
    if {[dict size $markers]} {
        puts "$::eco_name: [dict size $markers] markers are left after $pass checks"
    }
    eco_finish
    set file [open $::env(RESULTS_DIR)/${::eco_name}_checked w]
    puts $file "pass $pass markers [dict size $markers]"
    close $file
    exit
}

set file [open $seen_file w]
puts $file [join $seen \n]
close $file
# Special nets (the supplies) keep their shapes; every other net named here
# has wires to lose.
set signal_names {}
foreach name $names {
    set name [db_name $name]
    if {![[$block findNet $name] isSpecial]} {
        lappend signal_names $name
    }
}
set count [unroute $signal_names]
if {$count != [llength $signal_names]} {
    fail "[llength $signal_names] signal nets to route again, but $count of them lose their wires"
}
puts "$::eco_name: check $pass, $count nets lose their wires"
set file [open $obstruction_file w]
puts $file [join $obstructions \n]
close $file
set placed {}
foreach item $obstructions {
    lassign $item layer x0 y0 x1 y1
    lappend placed [odb::dbObstruction_create $block [[$block getTech] findLayer $layer] $x0 $y0 $x1 $y1]
}
puts "$::eco_name: check $pass, [llength $placed] obstructions placed, [expr {[llength $placed] - $earlier}] of them new"
set again [route_round "check $pass" $::env(REPORTS_DIR)/${::eco_name}_check_${pass}_route_drc.rpt]
foreach obstruction $placed {
    odb::dbObstruction_destroy $obstruction
}
set file [open $last_file w]
puts $file [join $again \n]
close $file
set file [open $routed_file a]
puts $file [join $again \n]
close $file
write_db $::env(RESULTS_DIR)/5_5_${::eco_name}_routed.odb
puts "$::eco_name: check $pass written, [llength $again] nets routed"
