# Setup and hold ECO on the routed database by threshold-voltage swap

# A swap between LVT or RVT and SLVT keeps each cell's footprint and pins, so
# the wires stay as routed and only the GDS changes. Timing is read as sign-off
# reads it: functional mode, clock tree propagated, parasitics extracted from
# the routed wires for both corners. Extraction drops the router's patches from
# the database, so this session only writes the list of swaps, and
# eco_apply.tcl makes them on the routed database as it was.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(NLC_ECO_IN)

unset -nocomplain ::env(NLC_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(NLC_ROOT)/constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(NLC_ECO_SWAPS).spef
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -format end -group_path_count 5
report_tns

# swaps
# Only logic cells on the failing paths change; flops and clock cells keep
# their flavor, so clock arrivals and launch times stay as they are. A cell
# also stays if its own hold slack is small, since SLVT is faster at FF too.
set margin [expr {$::env(NLC_ECO_SETUP_MARGIN)}]
set hold_floor [expr {$::env(NLC_ECO_HOLD_FLOOR)}]
set db [ord::get_db]
set swapped {}
for {set round 0} {$round < 10} {incr round} {
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                          -slack_max $margin -sort_by_slack] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set odb_inst [[sta::sta_to_db_pin $pin] getInst]
            set inst [$odb_inst getName]
            set master [[$odb_inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavor]} {
                continue
            }
            if {[regexp {^(DFF|SDF|ICG|DHL|DLL|BUFx12f|TAPCELL)} $master]} {
                continue
            }
            dict set candidates $inst [list $odb_inst ${stem}SL [$pin instance]]
        }
    }

    set changed 0
    dict for {inst entry} $candidates {
        lassign $entry odb_inst target sta_inst
        set worst_hold 1e9
        foreach pin [get_pins -of_objects $sta_inst] {
            set slack [get_property $pin slack_min]
            if {$slack ne "" && $slack ne "INF" && $slack < $worst_hold} {
                set worst_hold $slack
            }
        }
        if {$worst_hold < $hold_floor} {
            puts "eco: $inst kept, hold slack $worst_hold"
            continue
        }
        set new_master [$db findMaster $target]
        if {$new_master eq "NULL"} {
            continue
        }
        set old [[$odb_inst getMaster] getName]
        $odb_inst swapMaster $new_master
        lappend swapped [list $inst $old $target]
        incr changed
    }
    puts "eco: round $round, [dict size $candidates] cells on paths within $margin ps, $changed swapped"
    if {$changed == 0} {
        break
    }
}

# A master swap drops the parasitics of the cell's nets, so the SPEF is read again.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
set setup_swaps [llength $swapped]

# hold
# A path that misses hold at the fast corner after routing gets one cell of
# its data path one flavor slower (SLVT to LVT, LVT to RVT) each round: the
# logic cell with the most setup slack, or the launching flop where no logic
# cell can go slower. A cell goes only if its own setup slack stays above
# NLC_ECO_SETUP_KEEP. The same footprint keeps the routing as it is.
set hold_target [expr {$::env(NLC_ECO_HOLD_TARGET)}]
set setup_keep [expr {$::env(NLC_ECO_SETUP_KEEP)}]
for {set round 0} {$round < 10} {incr round} {
    set changed 0
    set choices [dict create]
    # A slack query can update the timing and leave the path objects stale,
    # so each path's pins are read out before any slack is asked for.
    set paths {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                          -slack_max $hold_target -sort_by_slack] {
        lappend paths [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] \
                           [lmap point [get_property $path_end points] { get_property $point pin }]]
    }
    foreach path $paths {
        lassign $path endpoint slack pins
        set best ""
        set best_setup $setup_keep
        set flop ""
        foreach pin $pins {
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                continue
            }
            set odb_inst [[sta::sta_to_db_pin $pin] getInst]
            set master [[$odb_inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavor]} {
                continue
            }
            if {[regexp {^(ICG|BUFx12f|TAPCELL)} $master]} {
                continue
            }
            set target ${stem}[expr {$flavor eq "SL" ? "L" : "R"}]
            set setup [get_property $pin slack_max]
            if {$setup eq "" || $setup eq "INF"} {
                set setup 1e9
            }
            if {[regexp {^SDF} $master]} {
                if {$setup > $setup_keep} {
                    set flop [list $odb_inst $target]
                }
            } elseif {$setup > $best_setup} {
                set best [list $odb_inst $target]
                set best_setup $setup
            }
        }
        if {$best eq ""} {
            set best $flop
        }
        if {$best eq ""} {
            puts "eco: $endpoint is within $hold_target ps of a hold miss ($slack ps), no cell to swap"
            continue
        }
        dict set choices [[lindex $best 0] getName] $best
    }

    # Paths found before a swap are stale after it, so the swaps wait for the round's choices.
    dict for {name best} $choices {
        lassign $best odb_inst target
        set new_master [$db findMaster $target]
        if {$new_master eq "NULL"} {
            continue
        }
        set old [[$odb_inst getMaster] getName]
        $odb_inst swapMaster $new_master
        lappend swapped [list $name $old $target]
        incr changed
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    puts "eco: hold round $round, [llength $paths] endpoints within $hold_target ps, $changed swapped"
    if {$changed == 0} {
        break
    }
}

puts "eco: after, $setup_swaps cells swapped to SLVT for setup, [expr {[llength $swapped] - $setup_swaps}] swapped slower for hold"
foreach entry $swapped {
    puts "eco: [join $entry { }]"
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

set list [open $::env(NLC_ECO_SWAPS) w]
foreach entry $swapped {
    puts $list [join $entry "\t"]
}
close $list
