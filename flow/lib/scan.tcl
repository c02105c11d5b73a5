# Scan insertion by odb, since scan_replace fails on ASAP7

# Every DFFHQN becomes the SDFH of the same drive and Vt. SE goes to scan_en
# and SI to the flop's own D net until the chains are stitched, so the flop
# works the same whatever scan_en is.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set old_master [$inst getMaster]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$old_master getName] -> drive vt]} {
            continue
        }
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set flop [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $scan_enable
        [$flop findITerm SI] connect [dict get $nets D]
        incr swapped
    }
    set left 0
    foreach inst [$block getInsts] {
        if {[string match DFF* [[$inst getMaster] getName]]} {
            incr left
        }
    }
    puts "scan: $swapped flops swapped for SDFH, $left plain flops left"
    if {$left} {
        error "scan: $left flops have no scan twin"
    }
}

# The port that clocks a flop, traced back through clock buffers, inverters
# and clock gates
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set gate [$driver getInst]
        set master [[$gate getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$gate findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                    break
                }
            }
        } else {
            return ""
        }
    }
    return ""
}

# A synchronizer's first stage may sit inside a chain but never end one.
# odb keeps the netlist's escapes, as in u_sync.meta\[0\]$_DFF_P_.
proc first_stage {inst} {
    return [regexp {\.meta(\\?\[|\$)|reset_sync\.stages\\?\[0} [$inst getName]]
}

# Puts a buffer between a scan port and the chain, as buffer_ports did for
# the other ports before the chains existed, and returns the net on the
# chain's side. The buffer starts at the pin, and legalization moves it into
# the rows.
proc port_buffer {port} {
    set block [ord::get_db_block]
    set name [string map {[ _ ] {}} [$port getName]]
    set master [[ord::get_db] findMaster $::env(NLC_PORT_BUFFER)]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set buffered [odb::dbNet_create $block ${name}_buffered]
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT"} {
        $port disconnect
        $port connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    return [expr {[$port getIoType] eq "INPUT" ? $buffered : $net}]
}

# Chains 0 to 14 share the core_clk flops and chain 15 takes the fabric_clk
# flops. Each domain's flops are ordered in a snake over bands of the die,
# so every chain is a compact strip. Run after global placement.
proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {5 * $dbu}]
    set domains [dict create core_clk {} fabric_clk {}]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set source [clock_source $inst]
        if {![dict exists $domains $source]} {
            error "scan: [$inst getName] is clocked from '$source'"
        }
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        dict lappend domains $source [list $row $key $inst]
    }

    set chains {}
    set core [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains core_clk]]]
    set length [expr {int(ceil([llength $core] / 15.0))}]
    for {set chain 0} {$chain < 15} {incr chain} {
        lappend chains [lmap entry [lrange $core [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {
            lindex $entry 2
        }]
    }
    set fabric [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains fabric_clk]]]
    lappend chains [lmap entry $fabric { lindex $entry 2 }]

    for {set chain 0} {$chain < 16} {incr chain} {
        set flops [lindex $chains $chain]
        if {![llength $flops]} {
            error "scan: chain $chain has no flops"
        }

        # A chain that would end on a first stage ends on the last flop
        # that is none.
        set last [expr {[llength $flops] - 1}]
        while {$last > 0 && [first_stage [lindex $flops $last]]} {
            incr last -1
        }
        set flops [concat [lrange $flops 0 [expr {$last - 1}]] [lrange $flops [expr {$last + 1}] end] [list [lindex $flops $last]]]

        set previous [port_buffer [$block findBTerm scan_in\[$chain\]]]
        foreach flop $flops {
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
        }

        # The RTL ties scan_out low until now.
        set port [$block findBTerm scan_out\[$chain\]]
        set tie_net [$port getNet]
        $port disconnect
        $port connect $previous
        port_buffer $port
        foreach iterm [$tie_net getITerms] {
            set tie [$iterm getInst]
            if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
                odb::dbInst_destroy $tie
            }
        }
        if {![llength [$tie_net getITerms]] && ![llength [$tie_net getBTerms]]} {
            odb::dbNet_destroy $tie_net
        }
        puts "scan: chain $chain, [llength $flops] flops"
    }
}

# The next scan input or scan_out port behind a net, looked for through
# buffers and inverters that repair may have put on the way
proc scan_successor {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                lappend nets [[$inst getFirstOutput] getNet]
            }
        }
    }
    return ""
}

# Traces every chain from its scan_in to its scan_out and returns the
# problems found.
proc check_scan_chains {} {
    set block [ord::get_db_block]
    set problems {}
    set seen 0
    for {set chain 0} {$chain < 16} {incr chain} {
        set domain [expr {$chain < 15 ? "core_clk" : "fabric_clk"}]
        set net [[$block findBTerm scan_in\[$chain\]] getNet]
        set last ""
        while {1} {
            set next [scan_successor $net]
            if {$next eq "" || [string match *dbBTerm* $next]} {
                break
            }
            if {[clock_source $next] ne $domain} {
                lappend problems "chain $chain: [$next getName] is not on $domain"
            }
            set last $next
            incr seen
            set net [[$next findITerm QN] getNet]
        }
        set end [expr {$next eq "" ? "nothing" : [$next getName]}]
        if {$end ne "scan_out\[$chain\]"} {
            lappend problems "chain $chain ends at $end, not scan_out\[$chain\]"
        }
        if {$last ne "" && [first_stage $last]} {
            lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
        }
    }
    set flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr flops
        }
    }
    if {$seen != $flops} {
        lappend problems "the chains hold $seen of $flops scan flops"
    }
    return $problems
}
