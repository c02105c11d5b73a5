# Flow check through global placement: constraints, supplies and macros

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(NLC_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mode $::env(NLC_MODE)
set ::failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# names that match nothing
# Every object query of the SDC goes through a wrapper that records an empty
# result. All SDC commands take their objects from these queries.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query sdc_$query
    proc $query {args} [string map [list QUERY $query] {
        set result [uplevel 1 [list sdc_QUERY {*}$args]]
        if {![llength $result]} {
            lappend ::unmatched "QUERY [lindex $args end]"
        }
        return $result
    }]
}

# The SDC is read as sign-off reads it, with scan_en held by case analysis.
unset -nocomplain ::env(NLC_SCAN_FREE)
read_sdc $::env(NLC_ROOT)/constraints/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
foreach name $::unmatched {
    fail "$mode.sdc: $name matches nothing"
}

# unconstrained endpoints
# OpenSTA passes no clock through an ICG whose SE is held at 1, so in shift
# mode the gated registers look unclocked here. Sign-off times them, and this
# check runs in functional mode only.
if {$mode eq "func"} {
    set report $::env(NLC_REPORTS)/check_setup_$mode.txt
    check_setup -verbose > $report
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
        if {[string match Warning* $line]} {
            fail "check_setup: $line (see $report)"
        }
    }
    close $channel
}
if {$mode ne "func"} {
    puts "check_flow: $mode mode, $::failures failures"
    exit [expr {$::failures > 0}]
}

# macros
set die [$block getDieArea]
set notch_x [expr {[$die xMax] / 2}]
set notch_y [expr {[$die yMax] / 2}]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 6} {
    fail "macros: [llength $macros] SRAMs, not six"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} {
        fail "macros: $name is [$inst getPlacementStatus], not fixed"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macros: $name at ($x, $y) is off the manufacturing grid"
    }
    if {$y % round(0.048 * $dbu)} {
        fail "macros: $name at y = [expr {double($y) / $dbu}] um has its pins off the M4 tracks"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macros: $name lies outside the die"
    }
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
        fail "macros: $name reaches into the notch"
    }
    foreach other $macros {
        set next [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
                && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            fail "macros: $name overlaps [$other getName]"
        }
    }
}

# supplies
# Every supply pin sits on the net of its kind, and the grid reaches every
# cell once the global placement is legalized in this session.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
detailed_placement
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "supply: $net grid, $message"
    }
}

puts "check_flow: $mode mode, $::failures failures"
exit [expr {$::failures > 0}]
