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
puts $table [join {corner test total_mw cells_mw srams_liberty_mw srams_mw srams_share_pct} \t]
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
    puts [format "FIGURE power_%s_cells%s_mw %.3f" $test $suffix $cells]
    puts [format "FIGURE power_%s_total%s_mw %.3f" $test $suffix $total]
    puts $table [join [list $corner $test [format %.3f $total] [format %.3f $cells] \
        [format %.3f $srams_liberty] [format %.3f $srams] [format %.1f $share]] \t]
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
