# Leakage recovery by threshold-voltage swap on a routed database

set ::vt_tool vt_swap
source [file join [file dirname [info script]] vt_procs.tcl]
set started [clock milliseconds]

require_env {NLC_DB NLC_DB_OUT NLC_SWAPS NLC_LIBS NLC_HOLD_LIBS NLC_SDC NLC_RCX_RULES NLC_RTL}
require_files [concat $::env(NLC_DB) $::env(NLC_LIBS) $::env(NLC_HOLD_LIBS) $::env(NLC_SDC) $::env(NLC_RCX_RULES) $::env(NLC_RTL)]
set setup_floor [env_number NLC_VT_SETUP_FLOOR]
set hold_floor [env_number NLC_VT_HOLD_FLOOR]
set sdcs $::env(NLC_SDC)
set mode [file rootname [file tail [lindex $sdcs 0]]]
set ss_libs $::env(NLC_LIBS)
set ff_libs $::env(NLC_HOLD_LIBS)
set swaps_path $::env(NLC_SWAPS)
set work [file rootname $swaps_path]
file mkdir $work

suppress_message STA 1212
suppress_message STA 1010
set ss_timing_libs [timing_libraries $ss_libs $work/liberty]
set ff_timing_libs [timing_libraries $ff_libs $work/liberty]
read_libraries $ss_timing_libs SS
read_db $::env(NLC_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# Extraction rewrites the routed wires in memory and drops the router's
# patches, so the output is written from a second copy of the database.
set output_db [odb::dbDatabase_create]
odb::read_db $output_db $::env(NLC_DB)
set output_block [[$output_db getChip] getBlock]

set leakage [liberty_leakage $ss_libs]

# Leakage in mW, the Liberty figure summed over every cell
proc block_leakage {block leakage} {
    set total 0.0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $leakage $master]} {
            set total [expr {$total + [dict get $leakage $master]}]
        }
    }
    return [expr {$total * 1e-9}]
}

proc slvt_share {block} {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $slvt $cells]
}
set start_leakage [block_leakage $output_block $leakage]
lassign [slvt_share $output_block] slvt_before cells

# parasitics
set spef $work/parasitics.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(NLC_RCX_RULES)
write_spef $spef
read_spef $spef

read_mode [lindex $sdcs 0]
set start_setup [worst_slack max]
set start_hold [worst_slack min]
set unannotated [unannotated_drivers]
set start_endpoints(max) [endpoints_under max [expr {$setup_floor + 50}]]
set start_endpoints(min) [endpoints_under min [expr {$hold_floor + 50}]]
set start_limits [limit_violators]
set start_slew [sta::max_slew_violation_count]
set start_cap [sta::max_capacitance_violation_count]
set scene [sta::cmd_scene]
set start_sta_leakage [lindex [sta::design_power $scene] 2]
puts [format "vt_swap: %s SS before the swaps: setup WNS %.2f ps, hold WNS %.2f ps, %d slew and %d capacitance violations" \
    $mode $start_setup $start_hold $start_slew $start_cap]

# candidates
# A register's clock pin is the one pin of a data-path cell that may sit on a
# clock net. Every other cell with a pin on the clock network, the clock gates
# and the synchronizer flops keep their flavor, as do taps, fill, decap and ties.
set sync_flops [synchronizer_flops $::env(NLC_RTL) [$block getName] $block]
set kept_sync {}
dict for {path names} $sync_flops {
    foreach name $names {
        dict set kept_sync $name $path
    }
}
set sync_followers [synchronizer_followers $block [dict filter $sync_flops script {path names} {
    expr {![string match *reset_sync $path]}
}]]
dict for {name path} $sync_followers {
    dict set kept_sync $name $path
}
proc same_footprint {old new} {
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
        return 0
    }
    set pins {}
    foreach master [list $old $new] {
        lappend pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
    }
    return [expr {[lindex $pins 0] eq [lindex $pins 1]}]
}

set excluded {}
set candidates {}
set next_flavor {SL L L R}
foreach sta_inst [sta::network_leaf_instances] {
    set inst [sta::sta_to_db_inst $sta_inst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set pins [instance_pins $sta_inst]
    if {[[$inst getMaster] isBlock]} {
        set reason macro
    } elseif {![llength $pins] || [regexp {^(TAPCELL|FILLER|DECAP|TIE)} $master]} {
        set reason physical
    } elseif {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavor]} {
        fail "$name is a $master, not an ASAP7 standard cell"
    } elseif {[regexp {^ICG} $master] || [regexp {^(clkbuf_|delaybuf_|clkload)} $name]} {
        set reason clock_cell
    } elseif {$flavor eq "R"} {
        set reason rvt
    } elseif {[dict exists $kept_sync $name]} {
        set reason synchronizer
    } else {
        set reason ""
        foreach pin $pins {
            set iterm [sta::sta_to_db_pin $pin]
            if {[is_sequential $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                continue
            }
            set net [$iterm getNet]
            if {[sta::is_clock $pin] || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
                set reason clock_pin
                break
            }
        }
    }
    if {$reason eq ""} {
        set target $stem[dict get $next_flavor $flavor]
        set target_master [$db findMaster $target]
        if {$target_master eq "NULL" || ![llength [get_lib_cells -quiet */$target]] ||
            ![dict exists $leakage $master] || ![dict exists $leakage $target] ||
            ![same_footprint [$inst getMaster] $target_master]} {
            set reason no_target
        } elseif {[dict get $leakage $target] >= [dict get $leakage $master]} {
            set reason no_saving
        }
    }
    if {$reason ne ""} {
        dict incr excluded $reason
        continue
    }
    lappend candidates [list $name $inst $pins $master $target [is_sequential $master]]
}
set candidates [lsort -index 0 $candidates]
puts "vt_swap: [llength $candidates] candidates; kept: [join [lmap {reason count} $excluded { list $reason $count }] {, }]"
puts "vt_swap: [dict size $kept_sync] synchronizer flops kept in [dict size $sync_flops] synchronizers"
dict for {name path} $sync_followers {
    puts "vt_swap:   [string map {\\ {}} $name] follows $path"
}
dict for {path names} $sync_flops {
    puts "vt_swap:   $path: [join [lsort [lmap name $names { string map {\\ {}} $name }]] { }]"
}

# The delay a swap adds is taken as a share of the cell's own delay. In the
# middle of the SS tables LVT is 18 to 24% slower than SLVT and RVT 24 to 33%
# slower than LVT, and the slower output slew adds to the next cell's delay.
set delay_share {SL 0.30 L 0.40}
proc own_delay {pins sequential} {
    set latest_in -1e9
    set latest_out -1e9
    foreach pin $pins {
        set arrival -1e9
        foreach edge {rise fall} {
            set value [get_property $pin arrival_max_$edge]
            if {[string is double -strict $value] && abs($value) < 1e6} {
                set arrival [expr {max($arrival, $value)}]
            }
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm isOutputSignal]} {
            set latest_out [expr {max($latest_out, $arrival)}]
        } elseif {!$sequential || [[$iterm getMTerm] getName] eq "CLK"} {
            set latest_in [expr {max($latest_in, $arrival)}]
        }
    }
    # a cell without arrivals is timed in no path of this mode
    if {$latest_in < -1e8 || $latest_out < -1e8} {
        return 20.0
    }
    return [expr {max($latest_out - $latest_in, 5.0)}]
}

puts [format "vt_swap: candidates found (%.1f s)" [expr {([clock milliseconds] - $started) / 1000.0}]]
set start_slack {}
foreach candidate $candidates {
    lassign $candidate name inst pins
    dict set start_slack $name [instance_slack $pins max]
}

# greedy rounds
# Every candidate whose own slack covers the floor and its estimated added
# delay is swapped at once. The timing is updated and swaps are reverted
# until every endpoint keeps its floor in setup and hold, and no pin is over
# a limit. A reverted cell is tried once more in a later round.
set ::swapped {}
set ::reverted {}
set tries {}
for {set round 1} {$round <= 6} {incr round} {
    # Every slack is read before the first swap, which would start a timing update at the next query.
    set chosen {}
    foreach candidate $candidates {
        lassign $candidate name inst pins master target sequential
        if {[dict exists $::swapped $name] || ([dict exists $tries $name] && [dict get $tries $name] >= 2)} {
            continue
        }
        set slack [instance_slack $pins max]
        set added [expr {[dict get $delay_share [lindex [split $master _] end]] * [own_delay $pins $sequential]}]
        if {$slack - $added >= $setup_floor} {
            lappend chosen [list $name $inst $master $target $added]
        }
    }
    if {![llength $chosen]} {
        break
    }
    foreach entry $chosen {
        lassign $entry name inst master target added
        $inst swapMaster [$db findMaster $target]
        dict set ::swapped $name [list $master $target [expr {[dict get $leakage $master] - [dict get $leakage $target]}] $added]
        dict incr tries $name
    }
    set chosen [llength $chosen]
    set reverts [settle max $start_endpoints(max) $setup_floor $start_setup "$mode SS setup"]
    incr reverts [settle min $start_endpoints(min) $hold_floor $start_hold "$mode SS hold"]
    incr reverts [settle_limits $start_limits "$mode SS limits"]
    puts [format "vt_swap: round %d, %d swapped, %d reverted, %d in force, setup WNS %.2f ps (%.1f s)" \
        $round $chosen $reverts [dict size $::swapped] [worst_slack max] [expr {([clock milliseconds] - $started) / 1000.0}]]
}
if {[unannotated_drivers] != $unannotated} {
    fail "the swaps left [expr {[unannotated_drivers] - $unannotated}] more drivers without parasitics"
}

# other modes and corners
# Each check runs in a session of its own on the database as read, with this
# session's parasitics and the current swaps, and names the swaps to revert.
# The reverts are made here and the checks run again until none is named.
set checks {}
foreach sdc $sdcs {
    set check_mode [file rootname [file tail $sdc]]
    if {$sdc ne [lindex $sdcs 0]} {
        lappend checks [list $check_mode SS $sdc $ss_timing_libs {setup hold}]
    }
    lappend checks [list $check_mode FF $sdc $ff_timing_libs hold]
}
proc write_swaps {path} {
    set table [open $path w]
    puts $table "instance\told_master\tnew_master"
    dict for {name entry} $::swapped {
        lassign $entry old new
        puts $table "$name\t$old\t$new"
    }
    close $table
}

# The sessions run side by side, one thread each, from a shell script that
# waits for all of them. Returns each session's summary lines.
proc run_checks {stem_prefix checks db list {readback {}}} {
    set shell [open $stem_prefix.sh w]
    puts $shell "status=0"
    set stems {}
    foreach check $checks {
        lassign $check check_mode corner sdc libs sides
        set stem ${stem_prefix}_${check_mode}_$corner
        lappend stems $stem
        file delete $stem.tsv
        set words {env}
        set before [expr {[dict exists $readback "$check_mode $corner"] ? [dict get $readback "$check_mode $corner"] : ""}]
        foreach {name value} [list NLC_DB $db NLC_SWAPS $list NLC_SPEF $::spef NLC_LIBS $libs NLC_SDC $sdc \
                                  NLC_CORNER $corner NLC_CHECK $sides NLC_OUT $stem.tsv NLC_READBACK $before \
                                  NLC_VT_SETUP_FLOOR $::setup_floor NLC_VT_HOLD_FLOOR $::hold_floor] {
            lappend words $name='[string map {' '\\''} $value]'
        }
        lappend words openroad -no_init -no_splash -threads 1 -exit '$::check_script' > '$stem.log' 2>&1 &
        puts $shell [join $words]
        puts $shell "pids=\"\$pids \$!\""
    }
    puts $shell "for pid in \$pids; do wait \$pid || status=1; done"
    puts $shell "exit \$status"
    close $shell
    if {[catch {exec bash $stem_prefix.sh} message]} {
        fail "a check session failed ([join [lmap stem $stems { file tail $stem.log }] {, }]): $message"
    }
    set summary {}
    foreach stem $stems {
        set log [open $stem.log]
        foreach line [split [read $log] \n] {
            if {[string match "vt_check: *" $line]} {
                lappend summary $line
            }
        }
        close $log
    }
    return [list $stems $summary]
}

proc check_wns {summary} {
    set found {}
    foreach line $summary {
        if {[regexp {^vt_check: (\S+ \S+) (setup|hold) WNS ([-0-9.]+) ps before the swaps, ([-0-9.]+) after$} $line -> label side before after]} {
            dict set found "$label $side" [list $before $after]
        }
    }
    return $found
}

set check_script [file normalize [file join [file dirname [info script]] vt_check.tcl]]
set start_wns [dict create "$mode SS setup" $start_setup "$mode SS hold" $start_hold]
for {set pass 1} {$pass <= 4} {incr pass} {
    set list $work/swaps_pass$pass.tsv
    write_swaps $list
    lassign [run_checks $work/check_pass$pass $checks $::env(NLC_DB) $list] stems check_summary
    if {$pass == 1} {
        dict for {key values} [check_wns $check_summary] {
            dict set start_wns $key [lindex $values 0]
        }
    }
    set named 0
    foreach stem $stems {
        set table [open $stem.tsv]
        gets $table
        while {[gets $table line] >= 0} {
            lassign [split $line \t] name reason
            if {[dict exists $::swapped $name]} {
                revert $name $reason
                incr named
            }
        }
        close $table
    }
    puts "vt_swap: check pass $pass, [dict size $::swapped] swaps checked, $named reverted"
    if {!$named} {
        break
    }
    if {$pass == 4} {
        fail "the checks still named swaps to revert after four passes"
    }
    settle max $start_endpoints(max) $setup_floor $start_setup "$mode SS setup"
    settle min $start_endpoints(min) $hold_floor $start_hold "$mode SS hold"
    settle_limits $start_limits "$mode SS limits"
}
foreach line $check_summary {
    puts $line
}

# results
set end_setup [worst_slack max]
set end_hold [worst_slack min]
set end_sta_leakage [lindex [sta::design_power $scene] 2]
set table [open $swaps_path w]
puts $table "instance\told_master\tnew_master\tleakage_old_nw\tleakage_new_nw\tslack_before_ps\tslack_after_ps"
set counts {}
set saved 0.0
foreach candidate $candidates {
    lassign $candidate name inst pins master target sequential
    if {![dict exists $::swapped $name]} {
        continue
    }
    set old [dict get $leakage $master]
    set new [dict get $leakage $target]
    set saved [expr {$saved + $old - $new}]
    dict incr counts "[lindex [split $master _] end] to [lindex [split $target _] end]"
    dict incr counts [expr {$sequential ? "sequential" : "combinational"}]
    puts $table [format "%s\t%s\t%s\t%.3f\t%.3f\t%.2f\t%.2f" $name $master $target \
        [expr {$old / 1e3}] [expr {$new / 1e3}] [dict get $start_slack $name] [instance_slack $pins max]]
    [$output_block findInst $name] swapMaster [$output_db findMaster $target]
}
close $table
odb::write_db $output_db $::env(NLC_DB_OUT)

# read-back
# The port budgets take their reference register from the clock arrivals when
# the SDC is read, and the swaps move those a little, so each mode and corner
# is read again in fresh sessions on the written database.
set readback_checks {}
set readback {}
foreach sdc $sdcs {
    set check_mode [file rootname [file tail $sdc]]
    lappend readback_checks [list $check_mode SS $sdc $ss_timing_libs {setup hold}] [list $check_mode FF $sdc $ff_timing_libs hold]
    foreach key [list "$check_mode SS setup" "$check_mode SS hold" "$check_mode FF hold"] {
        if {![dict exists $start_wns $key]} {
            fail "no worst slack before the swaps for $key"
        }
        dict lappend readback [join [lrange $key 0 1]] [lindex $key 2] [dict get $start_wns $key]
    }
}
set none [open $work/none.tsv w]
puts $none "instance\told_master\tnew_master"
close $none
lassign [run_checks $work/readback $readback_checks $::env(NLC_DB_OUT) $work/none.tsv $readback] stems readback_summary
foreach line $readback_summary {
    if {[string match "* read-back *" $line]} {
        puts $line
    }
}

set end_leakage [block_leakage $output_block $leakage]
lassign [slvt_share $output_block] slvt_after

puts "vt_swap: [dict size $::swapped] swaps in [file tail $swaps_path], [dict size $::reverted] reverted on the way"
foreach key {{SL to L} {L to R} sequential combinational} {
    puts [format "vt_swap:   %-13s %6d" $key [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]]
}
puts [format "vt_swap: predicted leakage at SS, Liberty figure: %.4f mW before, change %.4f mW, %.4f mW after" \
    $start_leakage [expr {-$saved * 1e-9}] $end_leakage]
puts [format "vt_swap: leakage at SS in this session, states from default activity: %.4f mW before, %.4f mW after" \
    [expr {$start_sta_leakage * 1e3}] [expr {$end_sta_leakage * 1e3}]]
puts [format "vt_swap: %s SS setup WNS %.2f ps before, %.2f after; hold WNS %.2f before, %.2f after" \
    $mode $start_setup $end_setup $start_hold $end_hold]
puts [format "vt_swap: %s SS slew violations %d before, %d after; capacitance violations %d before, %d after" \
    $mode $start_slew [sta::max_slew_violation_count] $start_cap [sta::max_capacitance_violation_count]]
puts [format "vt_swap: SLVT share %.2f%% before (%d of %d), %.2f%% after (%d)" \
    [expr {100.0 * $slvt_before / $cells}] $slvt_before $cells [expr {100.0 * $slvt_after / $cells}] $slvt_after]
puts [format "FIGURE vt_swap_count %d" [dict size $::swapped]]
puts [format "FIGURE vt_swap_leakage_change_mw %.4f" [expr {-$saved * 1e-9}]]
puts [format "vt_swap: done in %.1f s, database %s" [expr {([clock milliseconds] - $started) / 1000.0}] $::env(NLC_DB_OUT)]
