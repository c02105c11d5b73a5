# SRAM clocks, timing after the tree, repair

set block [ord::get_db_block]

# SRAM clock pins onto the register tree
# Each SRAM takes the leaf net of its own clock's tree whose driver is nearest
# to its clock pin.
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

foreach entry $::sram_clock_pins {
    lassign $entry inst_name net_name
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
    $pin connect $best
    puts [format "clock: %s clk on %s, driver %.1f um away" $inst_name [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# timing after the tree
# The SDC is read again with the tree built, so that the port budgets count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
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
