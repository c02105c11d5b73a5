# Scan chains reordered once the clock tree is built

# The flops of a chain in order, from scan_in to scan_out
proc chain_flops {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set flops {}
    while {1} {
        set next [scan_successor $net]
        if {$next eq "" || [string match *dbBTerm* $next]} {
            break
        }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    return $flops
}

# Removes the buffers and nets that fed only scan inputs before a restitch.
proc sweep_scan_nets {nets} {
    set block [ord::get_db_block]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[llength [$net getBTerms]]} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
            set buffer [$driver getInst]
            set input [[$buffer findITerm A] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            lappend nets $input
        }
    }
}

# Once the tree is built, each chain keeps its flops but visits them leaf by
# leaf. Flops on one leaf net shift with no skew between them, and the leaves
# go from the latest clock arrival to the earliest, so that a step between
# leaves goes to a flop clocked no later. Bins of 20 ps, with the leaves of a
# bin taken along x, still left 900 hold buffers between leaves. The earliest
# leaf comes first, so that scan_in meets the earliest flops of its chain:
# with the chain starting at the mean, scan_in was the worst hold path at SS
# (5.6 ps), while scan_out had over 100 ps. The one step from the earliest
# leaf to the latest gets its hold buffers from repair. latency gives each
# flop's clock arrival in seconds.
proc order_scan_chains {latency} {
    set block [ord::get_db_block]
    set bin 1e-12
    set moved 0
    for {set chain 0} {$chain < 16} {incr chain} {
        set flops [chain_flops $chain]
        if {![llength $flops]} {
            error "scan: chain $chain has no flops"
        }
        set head [[[lindex $flops 0] findITerm SI] getNet]
        set old_nets {}
        foreach flop $flops {
            lappend old_nets [[$flop findITerm SI] getNet]
        }

        # leaves, latest first, then along x
        set groups [dict create]
        foreach flop $flops {
            dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
        }
        set leaves {}
        dict for {leaf members} $groups {
            set sum 0.0
            set x 0
            foreach flop $members {
                set name [$flop getName]
                if {![dict exists $latency $name]} {
                    error "scan: no clock arrival for $name"
                }
                set sum [expr {$sum + [dict get $latency $name]}]
                incr x [lindex [$flop getLocation] 0]
            }
            set arrival [expr {$sum / [llength $members]}]
            lappend leaves [list [expr {-int(floor($arrival / $bin))}] [expr {$x / [llength $members]}] $leaf $arrival]
        }
        set leaves [lsort -integer -index 0 [lsort -integer -index 1 $leaves]]
        set leaves [concat [lrange $leaves end end] [lrange $leaves 0 end-1]]

        # nearest neighbour within each leaf
        set driver [$head getFirstOutput]
        lassign [expr {$driver ne "NULL" ? [[$driver getInst] getLocation] : [[lindex $flops 0] getLocation]}] px py
        set order {}
        foreach entry $leaves {
            set left [dict get $groups [lindex $entry 2]]
            while {[llength $left]} {
                set best 0
                set best_distance -1
                set index 0
                foreach flop $left {
                    lassign [$flop getLocation] x y
                    set distance [expr {abs($x - $px) + abs($y - $py)}]
                    if {$best_distance < 0 || $distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                    incr index
                }
                set flop [lindex $left $best]
                set left [lreplace $left $best $best]
                lappend order $flop
                lassign [$flop getLocation] px py
            }
        }

        set last [expr {[llength $order] - 1}]
        while {$last > 0 && [first_stage [lindex $order $last]]} {
            incr last -1
        }
        set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] [list [lindex $order $last]]]

        # restitch
        set previous $head
        foreach flop $order old $flops {
            if {$flop ne $old} {
                incr moved
            }
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$flop findITerm QN] getNet]
        }
        set port_buffer [$block findInst scan_out_${chain}_buffer]
        if {$port_buffer eq "NULL"} {
            error "scan: no buffer at scan_out\[$chain\]"
        }
        set input [$port_buffer findITerm A]
        lappend old_nets [$input getNet]
        $input disconnect
        $input connect $previous
        sweep_scan_nets $old_nets
    }
    set problems [check_scan_chains]
    if {[llength $problems]} {
        error "scan: [join $problems {; }]"
    }
    puts "scan: chains ordered by clock leaf, $moved flops changed place"
}
