# SRAM clocks, timing after the tree, repair

set block [ord::get_db_block]

# SRAM clock pins onto the register tree
# Each SRAM gets a clock buffer of its own, beside its clock pin, driven by the
# net that feeds the leaf buffer nearest to that pin. The SRAM is then clocked
# one buffer below the same branch as the registers of that leaf, and its
# large pin and the wire to the macro's edge load no register's leaf net:
# hung on the leaf net itself, they took three registers' clock slew to 84 ps
# at TT, past the kit's 60 ps.
proc leaf_nets {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
                set output [[$iterm getInst] getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            } elseif {[$master isSequential]} {
                incr registers
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach entry $::sram_clock_pins {
    lassign $entry inst_name net_name gate_name
    set pin [[$block findInst $inst_name] findITerm clk]
    lassign [$pin getAvgXY] ok x y
    set best ""
    foreach net [leaf_nets [$block findNet $net_name]] {
        if {[$net getFirstOutput] eq "NULL"} {
            continue
        }
        set driver [[[$net getFirstOutput] getInst] getLocation]
        set distance [expr {abs([lindex $driver 0] - $x) + abs([lindex $driver 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf_driver [[$best getFirstOutput] getInst]
    set feed [[$leaf_driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$index]
    set sram_net [odb::dbNet_create $block clknet_sram_$index]
    $sram_net setSigType CLOCK
    if {$gate_name eq ""} {
        [$buffer findITerm A] connect $feed
    } else {
        # The gate takes the buffer's place on the feed net, so the tree sees
        # the same load as an ungated SRAM's, and the SRAM is clocked about
        # 35 ps later at SS. Taps one buffer higher put the gates' long wires
        # on nets of the gate tree, and the registers below them came up to
        # 57 ps after the mean.
        set gate [$block findInst $gate_name]
        set gated_net [$pin getNet]
        $gated_net setSigType CLOCK
        $pin disconnect
        [$gate findITerm CLK] connect $feed
        [$buffer findITerm A] connect $gated_net
    }
    [$buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    # The pin lies on the macro's edge, so the buffer starts just outside it,
    # on the side the pin faces, and legalization moves it into the rows.
    set macro [[$block findInst $inst_name] getBBox]
    set side [expr {abs($x - [$macro xMin]) < abs($x - [$macro xMax]) ? -1 : 1}]
    set step [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
    set bx [expr {$side < 0 ? [$macro xMin] - $step : [$macro xMax] + $step}]
    $buffer setLocation $bx $y
    $buffer setPlacementStatus PLACED
    if {$gate_name ne ""} {
        $gate setLocation $bx $y
        $gate setPlacementStatus PLACED
    }
    puts [format "clock: %s clk on its own buffer, fed by %s, leaf driver %.1f um away" $inst_name [$feed getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr index
}

# timing after the tree
set ::clock_tree_built 1
read_sdc $::env(NLC_FUNC_SDC)
estimate_parasitics -placement

# Each register's clock arrival at the slow corner, by instance name
proc register_latencies {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set corner [expr {[dict exists $means SS] ? "SS" : [lindex [dict keys $means] 0]}]
    set latency [dict create]
    dict for {pin corners} $pins {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        dict set latency [$inst getName] [dict get $corners $corner]
    }
    return $latency
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# sample port registers
set port_registers {}
foreach path [find_timing_paths -from [get_ports {in_valid in_pilot in_data[*]}] -group_path_count 10000 -endpoint_path_count 1] {
    lappend port_registers [[[sta::sta_to_db_pin [get_property $path endpoint]] getInst] getName]
}
foreach path [find_timing_paths -to [get_ports {out_valid out_pilot out_data[*]}] -group_path_count 10000 -endpoint_path_count 1] {
    lappend port_registers [[[sta::sta_to_db_pin [get_property $path startpoint]] getInst] getName]
}
set port_registers [lsort -unique $port_registers]

# ungated branches
# The tree builder balances the ungated registers against the clock gates'
# branches with a string of delay buffers at the root of the register tree.
# On the first trees this put the ungated registers, among them the sample
# port registers that carry valid, 20 to 40 ps after the mean arrival. Buffers
# come off the string while that brings the sample port registers closer to
# the mean, or, on a clock without them, while the ungated registers' mean
# is more than half a buffer after the mean of all.
proc offsets {latency names mean} {
    return [lmap name $names { expr {[dict exists $latency $name] ? [dict get $latency $name] - $mean : [continue]} }]
}
proc spread {values} {
    if {![llength $values]} {
        return {0.0 0.0}
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
foreach clock {core_clk fabric_clk} {
    set root [$block findNet ${clock}_regs]
    if {$root eq "NULL"} {
        continue
    }
    set ungated {}
    foreach net [leaf_nets $root] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
                lappend ungated [[$iterm getInst] getName]
            }
        }
    }
    set ports_ungated [lmap name $port_registers { expr {$name in $ungated ? $name : [continue]} }]
    set ports_gated [lmap name $port_registers { expr {$name ni $ungated ? $name : [continue]} }]
    set step 16e-12
    while {1} {
        set latency [register_latencies $clock]
        set mean_all [mean [dict values $latency]]
        set offset [expr {[mean [offsets $latency $ungated $mean_all]]}]
        lassign [spread [offsets $latency $ports_ungated $mean_all]] early_ungated late_ungated
        lassign [spread [offsets $latency $ports_gated $mean_all]] early_gated late_gated
        puts [format "clock: %s ungated registers %+.1f ps from the mean, sample port registers %+.1f to %+.1f ps" \
            $clock [expr {$offset * 1e12}] [expr {min($early_ungated, $early_gated) * 1e12}] \
            [expr {max($late_ungated, $late_gated) * 1e12}]]
        if {[info exists last_offset] && $last_offset > $offset} {
            set step [expr {$last_offset - $offset}]
        }
        if {[llength $ports_ungated]} {
            set now [expr {max($late_ungated, $late_gated, -$early_ungated, -$early_gated)}]
            set next [expr {max($late_ungated - $step, $late_gated, $step - $early_ungated, -$early_gated)}]
            set better [expr {$next < $now - 1e-12}]
        } else {
            set better [expr {$offset > 0.5 * $step}]
        }
        set driver [[[[[$root getFirstOutput] getInst] findITerm A] getNet] getFirstOutput]
        set delay [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
        if {!$better || $delay eq "NULL" || ![string match delaybuf_* [$delay getName]]} {
            break
        }
        set input [[$delay findITerm A] getNet]
        set output [[$delay findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        puts "clock: [$delay getName] taken off the $clock register tree"
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $output
        estimate_parasitics -placement
        set last_offset $offset
    }
    unset -nocomplain last_offset
}

# scan chains by clock leaf
source $::env(NLC_FLOW)/lib/scan.tcl
source $::env(NLC_FLOW)/lib/scan_order.tcl
set latency [dict merge [register_latencies core_clk] [register_latencies fabric_clk]]
order_scan_chains $latency
global_connect

# The SDC is read again, so that the port budgets count from the registers'
# mean clock arrival on the tree as it now stands.
read_sdc $::env(NLC_FUNC_SDC)
estimate_parasitics -placement

# repair
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_wns
