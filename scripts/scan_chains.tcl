# Length and inversion parity of every scan chain, traced in a netlist

set netlist $::env(NLC_NETLIST)
set report $::env(NLC_CHAINS)
if {![file exists $netlist]} {
    puts "scan_chains: FAIL, no netlist $netlist"
    exit 1
}
foreach lef $::env(NLC_LEFS) {
    read_lef $lef
}
read_verilog $netlist
link_design nlc
set block [ord::get_db_block]

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Each chain is walked back from its scan_out. A scan flop's QN leads to its
# SI, a buffer or inverter to its input, and the walk stops at the first
# other driver. Every SDFH inverts, since it has only QN.
set problems {}
set lines {}
set seen [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm scan_out\[$chain\]]
    if {$port eq "NULL"} {
        lappend problems "no port scan_out\[$chain\]"
        continue
    }
    set net [$port getNet]
    set length 0
    set inversions 0
    set start ""
    while {$start eq ""} {
        if {$net eq "NULL"} {
            set start "an unconnected pin"
            break
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set start [$bterm getName]
            }
        }
        if {$start ne ""} {
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set start "undriven net [$net getName]"
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin [[$driver getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "QN"} {
            if {[dict exists $seen [$inst getName]]} {
                set start "[$inst getName], a second time"
                break
            }
            dict set seen [$inst getName] $chain
            incr length
            incr inversions
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [input_net $inst]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
            set net [input_net $inst]
        } else {
            set start "[$inst getName]/$pin ($master)"
        }
    }
    if {$start ne "scan_in\[$chain\]"} {
        lappend problems "chain $chain reaches $start, not scan_in\[$chain\]"
    }
    if {!$length} {
        lappend problems "chain $chain holds no scan flop"
    }
    lappend lines [format "%d %d %d" $chain $length [expr {$inversions % 2}]]
    puts [format "scan_chains: chain %2d, %4d flops, %s, from %s" $chain $length \
        [expr {$inversions % 2 ? "inverting" : "not inverting"}] $start]
}

set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
    }
}
if {[dict size $seen] != $flops} {
    lappend problems "the chains hold [dict size $seen] of $flops scan flops"
}

set handle [open $report w]
puts $handle "# chain length parity"
puts $handle [join $lines \n]
close $handle

foreach problem $problems {
    puts "scan_chains: $problem"
}
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
puts "scan_chains: $verdict, [dict size $seen] of $flops scan flops in [llength $lines] chains, [llength $problems] problems"
exit [expr {$verdict ne "PASS"}]
