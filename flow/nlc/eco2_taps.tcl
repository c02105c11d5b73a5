# ECO 2: where each SRAM's clock gate takes its clock
# The gate goes ahead of the SRAM's own clock buffer and takes its clock from
# one of the nets of the buffer chain above it, up to three buffers up. Each
# choice is tried in place, one gate at a time, with the gate beside the
# buffer and wires estimated from placement. The gate's wire loads the tap
# net, which makes every register below it later, and the sample port
# registers of release 1.3 stand 1.2 ps inside their 30 ps bound from the
# mean register arrival at SS. A tap is therefore taken only where it moves
# the mean by at most NLC_MEAN_SHIFT (a sixth of that margin), and of those
# the one that leaves the SRAM's own clock arrival closest to today's. Where
# no tap qualifies, the one that moves the mean least is taken.

proc fail {message} {
    puts "eco2_taps: FAIL, $message"
    exit 1
}

foreach lib $::env(NLC_LIBS) {
    read_liberty $lib
}
read_db $::env(NLC_DB)
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(NLC_SDC)

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc arrival {pin_name} {
    set value [get_property [get_pins $pin_name] arrival_max_rise]
    if {$value eq "" || abs($value) > 1e6} {
        fail "no clock arrival at $pin_name"
    }
    return $value
}

# each SRAM's buffer and the nets above it
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend srams [$inst getName]
    }
}
set srams [lsort $srams]
if {[llength $srams] != 6} {
    fail "[llength $srams] SRAMs in the database"
}
set levels 3
set chains [dict create]
foreach name $srams {
    set sram [$block findInst $name]
    set buffer_pin [driver [[$sram findITerm clk] getNet]]
    if {$buffer_pin eq "" || ![string match BUFx12f* [[[$buffer_pin getInst] getMaster] getName]]} {
        fail "$name has no BUFx12f on its clock pin"
    }
    set buffer [$buffer_pin getInst]
    set net [[$buffer findITerm A] getNet]
    set taps {}
    for {set level 1} {$level <= $levels} {incr level} {
        set up [driver $net]
        if {$up eq "" || ![string match BUF* [[[$up getInst] getMaster] getName]]} {
            fail "the chain above [$buffer getName] ends after [expr {$level - 1}] buffers"
        }
        if {[driver [[[$up getInst] findITerm A] getNet]] eq ""} {
            fail "the chain above [$buffer getName] reaches the clock port after [expr {$level - 1}] buffers"
        }
        set net [[[$up getInst] findITerm A] getNet]
        lappend taps [$net getName]
    }
    dict set chains $name [list [$buffer getName] $taps]
}

estimate_parasitics -placement
set before [dict create]
foreach name $srams {
    dict set before $name [arrival $name/clk]
}

# register clock arrivals, for their mean
set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [regexp {^(DFF|SDF)} [$master getName]]} {
        lappend sinks [get_pins [$inst getName]/CLK]
    }
}
proc mean_arrival {} {
    global sinks
    set sum 0.0
    foreach pin $sinks {
        set value [get_property $pin arrival_max_rise]
        if {$value eq "" || abs($value) > 1e6} {
            fail "no clock arrival at [get_full_name $pin]"
        }
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $sinks]}]
}
set before_mean [mean_arrival]

# one trial for each SRAM and tap
set master [$db findMaster ICGx1_ASAP7_75t_R]
set enable_net ""
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set enable_net [[$inst findITerm SE] getNet]
        break
    }
}
if {$enable_net eq ""} {
    fail "no clock gate to take the scan enable from"
}
set results [dict create]
foreach name $srams {
    lassign [dict get $chains $name] buffer_name taps
    set buffer [$block findInst $buffer_name]
    set old [[$buffer findITerm A] getNet]
    for {set level 1} {$level <= $levels} {incr level} {
        set gate [odb::dbInst_create $block $master eco2_trial_gate]
        lassign [$buffer getLocation] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        [$gate findITerm CLK] connect [$block findNet [lindex $taps [expr {$level - 1}]]]
        [$gate findITerm ENA] connect [[[$block findInst $name] findITerm ce_in] getNet]
        [$gate findITerm SE] connect $enable_net
        set gated [odb::dbNet_create $block eco2_trial_net]
        [$gate findITerm GCLK] connect $gated
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $gated
        estimate_parasitics -placement
        set change [expr {[arrival $name/clk] - [dict get $before $name]}]
        set mean_change [expr {[mean_arrival] - $before_mean}]
        dict set results $name $level [list $change $mean_change]
        puts [format "eco2_taps: %-26s %d up, %-28s SRAM %+6.1f ps, register mean %+.2f ps" $name $level \
            [lindex $taps [expr {$level - 1}]] $change $mean_change]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $old
        odb::dbInst_destroy $gate
        odb::dbNet_destroy $gated
    }
}

set output [open $::env(NLC_OUT) w]
puts $output "sram\tbuffer\ttap_net\tlevels_up\tarrival_ps\tchange_ps\tmean_change_ps"
set limit $::env(NLC_MEAN_SHIFT)
foreach name $srams {
    lassign [dict get $chains $name] buffer_name taps
    set best ""
    for {set level 1} {$level <= $levels} {incr level} {
        lassign [dict get $results $name $level] change mean_change
        if {$mean_change <= $limit && ($best eq "" || abs($change) < abs([lindex [dict get $results $name $best] 0]) - 0.5)} {
            set best $level
        }
    }
    if {$best eq ""} {
        set best 1
        for {set level 2} {$level <= $levels} {incr level} {
            if {[lindex [dict get $results $name $level] 1] < [lindex [dict get $results $name $best] 1]} {
                set best $level
            }
        }
        puts "eco2_taps: no tap of $name moves the mean by $limit ps or less"
    }
    lassign [dict get $results $name $best] change mean_change
    puts $output [format "%s\t%s\t%s\t%d\t%.1f\t%+.1f\t%+.2f" $name $buffer_name [lindex $taps [expr {$best - 1}]] $best \
        [dict get $before $name] $change $mean_change]
}
close $output
puts "eco2_taps: taps written to $::env(NLC_OUT)"
