# One mode and corner of the threshold-voltage swap's timing check

set ::vt_tool vt_check
source [file join [file dirname [info script]] vt_procs.tcl]

require_env {NLC_DB NLC_SWAPS NLC_SPEF NLC_LIBS NLC_SDC NLC_CORNER NLC_CHECK NLC_OUT}
require_files [concat $::env(NLC_DB) $::env(NLC_SWAPS) $::env(NLC_SPEF) $::env(NLC_SDC) $::env(NLC_LIBS)]
set floors [dict create max [env_number NLC_VT_SETUP_FLOOR] min [env_number NLC_VT_HOLD_FLOOR]]
set sides {}
foreach check $::env(NLC_CHECK) {
    if {$check ni {setup hold}} {
        fail "NLC_CHECK gives '$check', not setup or hold"
    }
    lappend sides [dict get {setup max hold min} $check]
}
set mode [file rootname [file tail $::env(NLC_SDC)]]
set corner $::env(NLC_CORNER)
set label "$mode $corner"

suppress_message STA 1212
suppress_message STA 1010
read_libraries $::env(NLC_LIBS) $corner
read_db $::env(NLC_DB)
set block [ord::get_db_block]
read_spef $::env(NLC_SPEF)
read_mode $::env(NLC_SDC)
set unannotated [unannotated_drivers]

# before the swaps
foreach side $sides {
    set start_wns($side) [worst_slack $side]
    set start($side) [endpoints_under $side [expr {[dict get $floors $side] + 50}]]
}

# A written database is read back against the worst slacks before its swaps.
# Setup must keep the floor or the starting worst slack, hold the starting
# worst slack.
if {[info exists ::env(NLC_READBACK)] && $::env(NLC_READBACK) ne ""} {
    set misses {}
    foreach {check before} $::env(NLC_READBACK) {
        if {![dict exists {setup max hold min} $check] || ![string is double -strict $before]} {
            fail "cannot read NLC_READBACK '$::env(NLC_READBACK)'"
        }
        set side [dict get {setup max hold min} $check]
        if {$side ni $sides} {
            fail "NLC_READBACK gives $check, which NLC_CHECK does not time"
        }
        set keep [expr {$side eq "max" ? min($before, [dict get $floors max]) : $before}]
        puts [format "vt_check: %s %s read-back WNS %.4f ps, %.4f before the swaps" $label $check $start_wns($side) $before]
        if {$start_wns($side) < $keep - 0.0005} {
            lappend misses [format "%s %.4f ps under %.4f" $check $start_wns($side) $keep]
        }
    }
    if {[llength $misses]} {
        fail "$label read-back: [join $misses {, }]"
    }
}
set start_limits [limit_violators]
set start_slew [sta::max_slew_violation_count]
set start_cap [sta::max_capacitance_violation_count]

# swaps
set ::swapped {}
set ::reverted {}
set swaps [read_swaps $::env(NLC_SWAPS)]
apply_swaps $block $swaps
foreach swap $swaps {
    lassign $swap name old new
    dict set ::swapped $name [list $old $new 0.0 0.0]
}
if {[unannotated_drivers] != $unannotated} {
    fail "the swaps left [expr {[unannotated_drivers] - $unannotated}] more drivers without parasitics"
}

foreach side $sides {
    settle $side $start($side) [dict get $floors $side] $start_wns($side) "$label [dict get {max setup min hold} $side]"
}
if {[settle_limits $start_limits "$label limits"] && "min" in $sides} {
    settle min $start(min) [dict get $floors min] $start_wns(min) "$label hold"
}

foreach side $sides {
    puts [format "vt_check: %s %s WNS %.4f ps before the swaps, %.4f after" \
        $label [dict get {max setup min hold} $side] $start_wns($side) [worst_slack $side]]
}
puts [format "vt_check: %s slew violations %d before, %d after; capacitance violations %d before, %d after" \
    $label $start_slew [sta::max_slew_violation_count] $start_cap [sta::max_capacitance_violation_count]]
puts "vt_check: $label [llength $swaps] swaps read, [dict size $::reverted] reverted"

set table [open $::env(NLC_OUT) w]
puts $table "instance\treason"
dict for {name reason} $::reverted {
    puts $table "$name\t$reason"
}
close $table
