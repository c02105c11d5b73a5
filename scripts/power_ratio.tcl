# Power of each bench run at one corner, and the idle and partial-load ratios at SS

set limits [dict create idle 15.0 partial 60.0]
set judged SS
set tests {workload idle partial}

proc fail {message} {
    puts "power_ratio: FAIL, $message"
    exit 1
}

foreach name {NLC_DB NLC_SDC NLC_SAIFS NLC_LIBS NLC_CORNER NLC_MACRO_MW NLC_OUT PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set saifs [dict create]
foreach test $tests path $::env(NLC_SAIFS) {
    if {$path eq "" || ![file exists $path]} {
        fail "no SAIF for $test ($path)"
    }
    dict set saifs $test $path
}
foreach path [concat $::env(NLC_DB) $::env(NLC_SDC) $::env(NLC_LIBS)] {
    if {![file exists $path]} {
        fail "missing $path"
    }
}

# One corner a session, as sign-off reads them. The SRAM has a typical view
# only, and it is read at every corner.
set corner $::env(NLC_CORNER)
foreach lib $::env(NLC_LIBS) {
    if {[string match asap7sc7p5t_* [file tail $lib]] && ![string match *_${corner}_* [file tail $lib]]} {
        fail "[file tail $lib] is not a $corner library"
    }
    read_liberty $lib
}
read_db $::env(NLC_DB)
set block [ord::get_db_block]

# Power added to each macro's Liberty figure
set added [dict create]
foreach {name milliwatts} $::env(NLC_MACRO_MW) {
    if {![string is double -strict $milliwatts] || $milliwatts < 0} {
        fail "NLC_MACRO_MW gives '$milliwatts' for $name"
    }
    dict set added $name $milliwatts
}
set macros 0
set macro_added 0.0
set sram_insts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {![dict exists $added [$master getName]]} {
        fail "NLC_MACRO_MW has no figure for [$master getName] ([$inst getName])"
    }
    incr macros
    set macro_added [expr {$macro_added + [dict get $added [$master getName]]}]

    # fakeram pins: an access is a rising clk with ce_in high, read or write
    set nets {}
    foreach pin {ce_in clk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            fail "[$inst getName] has no net on $pin"
        }
        lappend nets [string map {\\ {}} [[$iterm getNet] getName]]
    }
    lappend sram_insts [list [$inst getName] [dict get $added [$master getName]] {*}$nets]
}
if {!$macros} {
    fail "no SRAM in [file tail $::env(NLC_DB)]"
}

# every cell with a Liberty view
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals && ![llength [get_lib_cells -quiet */$name]]} {
        fail "no Liberty cell for $name"
    }
}

# Functional mode holds scan_en at 0, so the flow's free scan enable is dropped.
unset -nocomplain ::env(NLC_SCAN_FREE)
set ::clock_tree_built [expr {[$block findNet clknet_0_core_clk] ne "NULL"}]
read_sdc $::env(NLC_SDC)

# The SRAM cycles are counted in periods of the SDC's core_clk.
set core_clock [sta::find_clock core_clk]
if {$core_clock eq "NULL"} {
    fail "[file tail $::env(NLC_SDC)] defines no core_clk"
}
set period [expr {[$core_clock period] * 1e12}]
if {$period <= 0} {
    fail "core_clk has a period of $period ps"
}

# High time and toggles of the given nets of nlc_tb/dut, and the window in
# time units of the given scale in ps. Records are taken one a line, as
# power_sim.py writes them.
proc saif_nets {path wanted} {
    set handle [open $path]
    set groups {}
    set duration ""
    set scale ""
    set found [dict create]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*\)\s*$} $line]} {
            set groups [lrange $groups 0 end-1]
        } elseif {[regexp {^\s*\((\w+)(?:\s+([^\s()]+))?\s*$} $line -> keyword name]} {
            lappend groups [expr {$keyword eq "INSTANCE" ? $name : $keyword}]
        } elseif {[regexp {^\s*\(DURATION\s+(\S+)\)\s*$} $line -> value]} {
            set duration $value
        } elseif {[regexp {^\s*\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)\s*$} $line -> count unit]} {
            set scale [expr {$count * [dict get {fs 0.001 ps 1.0 ns 1000.0 us 1e6} $unit]}]
        } elseif {$groups eq {SAIFILE nlc_tb dut NET} && [regexp {^\s*\(([^\s()]+)((?:\s+\(.*\))?)\)\s*$} $line -> name fields]} {
            set name [string map {\\ {}} $name]
            if {[lsearch -exact $wanted $name] < 0} {
                continue
            }
            if {[dict exists $found $name]} {
                close $handle
                fail "[file tail $path] holds $name twice"
            }
            set record [dict create]
            foreach {-> field value} [regexp -all -inline {\((\w+)\s+([^()\s]*)\)} $fields] {
                dict set record $field $value
            }
            dict set found $name $record
        }
    }
    close $handle
    if {![string is entier -strict $duration] || $duration <= 0} {
        fail "[file tail $path] gives no duration"
    }
    if {$scale eq ""} {
        fail "[file tail $path] gives no time scale"
    }
    return [list $duration $scale $found]
}

# SRAM accesses over each run's window
# A free SRAM clock rises in every core cycle, and its accesses are the
# cycles with ce_in high. A clock gated by ce_in rises only in enabled
# cycles, and each rising edge is an access. The windows begin and end at
# fabric clock edges, so the cycles are the whole core periods they hold.
set wanted [list core_clk]
foreach sram $sram_insts {
    lappend wanted {*}[lrange $sram 2 3]
}
set rates [dict create]
set clock_density [dict create]
set rate_added [dict create]
foreach test $tests {
    set saif [file tail [dict get $saifs $test]]
    lassign [saif_nets [dict get $saifs $test] $wanted] duration scale found
    if {![dict exists $found core_clk TC] || ![string is entier -strict [dict get $found core_clk TC]]} {
        fail "$test: $saif has no toggle count of core_clk"
    }

    # The bench must run core_clk at the SDC's period for the count to hold.
    set duration [expr {$duration * $scale}]
    set periods [expr {$duration / $period}]
    set cycles [expr {int($periods)}]
    set core_toggles [dict get $found core_clk TC]
    if {abs($core_toggles - 2.0 * $periods) > 1.0} {
        fail [format "%s: core_clk toggles %d times in the %.1f ns window, %.2f periods of %.1f ps" \
            $test $core_toggles [expr {$duration / 1000}] $periods $period]
    }
    if {!$cycles} {
        fail [format "%s: the %.1f ns window holds no core cycle" $test [expr {$duration / 1000}]]
    }
    puts [format "power_ratio: %-8s %.1f ns window, %d cycles of %.1f ps" \
        $test [expr {$duration / 1000}] $cycles $period]

    set added_mw 0.0
    foreach sram $sram_insts {
        lassign $sram inst milliwatts enable clock
        foreach {net field} [list $enable T1 $clock TC] {
            if {![dict exists $found $net]} {
                fail "$test: $saif has no record of $net ($inst)"
            }
            if {![dict exists $found $net $field]} {
                fail "$test: $net ($inst) has no $field in $saif"
            }
            set value [dict get $found $net $field]
            if {![string is entier -strict $value] || $value < 0} {
                fail "$test: cannot read $field '$value' of $net ($inst)"
            }
        }
        set high [expr {[dict get $found $enable T1] * $scale}]
        set toggles [dict get $found $clock TC]
        if {$high > $duration} {
            fail "$test: $enable ($inst) is high for $high of $duration ps"
        }
        if {$toggles > 2.0 * $periods + 1.0} {
            fail [format "%s: %s (%s) rises %d times in %d core cycles" $test $clock $inst [expr {$toggles / 2}] $cycles]
        }
        set edges [expr {$toggles / 2}]
        set enabled [expr {round($high / $period)}]
        if {$edges >= $cycles} {
            set kind free
            set accesses $enabled
        } else {
            # One edge either way is where a window ends inside an access.
            set kind gated
            set accesses $edges
            if {abs($edges - $enabled) > 1} {
                fail "$test: $clock ($inst) rises $edges times, but $enable is high in $enabled cycles"
            }
        }
        set rate [expr {double($accesses) / $cycles}]
        dict set rates $test $inst $rate
        dict set clock_density $test $inst [expr {$toggles / ($duration * 1e-12)}]
        set added_mw [expr {$added_mw + $milliwatts * $rate}]
        puts [format "power_ratio: %-8s %-24s %6d accesses in %d cycles, %.5f a cycle (%s, %s %s)" \
            $test $inst $accesses $cycles $rate $enable $clock $kind]
    }
    dict set rate_added $test $added_mw
}

# parasitics
set spef [expr {[info exists ::env(NLC_SPEF)] ? $::env(NLC_SPEF) : ""}]
if {$spef ne "" && [file exists $spef]} {
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement, no SPEF"
}
puts "power_ratio: [file tail $::env(NLC_DB)] at $corner, clock tree [expr {$::clock_tree_built ? "propagated" : "ideal"}], parasitics $parasitics"

# Every run must annotate the same pins, nearly all of them, so that no
# activity is left over from the run before.
set scene [sta::cmd_scene]
set annotation [file join [file dirname [dict get $saifs workload]] annotation.txt]
set power [dict create]
set annotated ""
set suffix [expr {$corner eq $judged ? "" : "_[string tolower $corner]"}]
set table [open $::env(NLC_OUT) w]
set header {corner test total_mw cells_mw srams_liberty_mw srams_mw srams_share_pct total_by_rate_mw srams_by_rate_mw}
foreach sram $sram_insts {
    lappend header rate_[lindex $sram 0]
}
puts $table [join $header \t]
foreach test $tests {
    read_saif -scope nlc_tb/dut [dict get $saifs $test]
    report_activity_annotation > $annotation
    set counts [dict create]
    set handle [open $annotation]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
            dict set counts $origin $count
        }
    }
    close $handle
    if {![dict exists $counts saif]} {
        fail "$test: no pin took its activity from the SAIF"
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set share [expr {100.0 * [dict get $counts saif] / $total}]
    if {$share < 95.0} {
        fail [format "%s: the SAIF annotates %.1f%% of %d pins" $test $share $total]
    }
    if {$annotated ne "" && [dict get $counts saif] != $annotated} {
        fail "$test annotates [dict get $counts saif] pins, the workload $annotated"
    }
    set annotated [dict get $counts saif]

    # OpenSTA charges a pin that core_clk reaches through buffers alone at
    # two edges a period and ignores its SAIF record. Only behind a clock
    # gate does the SRAM's clock pin take the gated edges, so the SAIF must
    # come from a netlist with the same gates as the database.
    foreach sram $sram_insts {
        set inst [lindex $sram 0]
        lassign [get_property [get_pins $inst/clk] activity] density duty origin
        set expected [dict get $clock_density $test $inst]
        if {abs($density - $expected) > 0.001 * $expected + 1.0} {
            fail [format "%s: %s/clk is charged %.4g toggles a second (%s), the SAIF gives %.4g" \
                $test $inst $density $origin $expected]
        }
    }

    # design_power gives internal, switching, leakage and total for the
    # whole design, then sequential, combinational, clock, macro and pad.
    set figures [sta::design_power $scene]
    if {[llength $figures] != 24} {
        fail "design_power returned [llength $figures] values"
    }
    set cells [expr {[lindex $figures 3] - [lindex $figures 19] - [lindex $figures 23]}]
    dict set power $test $cells

    # milliwatts from here on
    set cells [expr {1000 * $cells}]
    set srams_liberty [expr {1000 * [lindex $figures 19]}]
    set srams [expr {$srams_liberty + $macro_added}]
    set total [expr {1000 * [lindex $figures 3] + $macro_added}]
    set share [expr {100 * $srams / $total}]
    puts [format "power_ratio: %-8s %7.3f mW standard cells (%.3f mW SRAMs apart), %d pins from the SAIF" \
        $test $cells $srams_liberty $annotated]
    puts [format "power_ratio: %-8s %7.3f mW in all and %.3f mW (%.1f%%) in %d SRAMs, %.1f mW added to Liberty's, estimates from the typical SRAM view" \
        $test $total $srams $share $macros $macro_added]

    # SRAMs by access rate, 5 mW at one access a cycle
    set by_rate [dict get $rate_added $test]
    set srams_by_rate [expr {$srams_liberty + $by_rate}]
    set total_by_rate [expr {1000 * [lindex $figures 3] + $by_rate}]
    puts [format "power_ratio: %-8s %7.3f mW in all and %.3f mW in %d SRAMs by access rate, %.3f mW added to Liberty's, estimates from the typical SRAM view" \
        $test $total_by_rate $srams_by_rate $macros $by_rate]
    puts [format "FIGURE power_%s_cells%s_mw %.3f" $test $suffix $cells]
    puts [format "FIGURE power_%s_total%s_mw %.3f" $test $suffix $total]
    puts [format "FIGURE power_%s_srams_by_rate%s_mw %.3f" $test $suffix $srams_by_rate]
    puts [format "FIGURE power_%s_total_by_rate%s_mw %.3f" $test $suffix $total_by_rate]
    set row [list $corner $test [format %.3f $total] [format %.3f $cells] [format %.3f $srams_liberty] \
        [format %.3f $srams] [format %.1f $share] [format %.3f $total_by_rate] [format %.3f $srams_by_rate]]
    foreach sram $sram_insts {
        lappend row [format %.5f [dict get $rates $test [lindex $sram 0]]]
    }
    puts $table [join $row \t]
}
close $table

set full [dict get $power workload]
if {$full <= 0} {
    fail "the workload draws no power"
}
set verdict PASS
set summary {}
set ratios {}
dict for {test limit} $limits {
    set ratio [expr {100.0 * [dict get $power $test] / $full}]
    puts [format "FIGURE power_%s_ratio%s_pct %.2f" $test $suffix $ratio]
    lappend summary [format "%s %.1f%% (limit %.0f%%)" $test $ratio $limit]
    lappend ratios [format "%s %.1f%%" $test $ratio]
    if {$ratio > $limit} {
        set verdict FAIL
    }
}

# The limits hold at SS. Other corners are for information.
if {$corner ne $judged} {
    puts "power_ratio: $corner for information, [join $ratios {, }] of the workload's standard-cell power"
    exit 0
}
puts "power_ratio: $verdict, [join $summary {, }] of the workload's standard-cell power"
exit [expr {$verdict ne "PASS"}]
