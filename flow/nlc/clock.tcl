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
    set leaf_driver [[$best getFirstOutput] getInst]
    set feed [[$leaf_driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$index]
    set sram_net [odb::dbNet_create $block clknet_sram_$index]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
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
    puts [format "clock: %s clk on its own buffer, fed by %s, leaf driver %.1f um away" $inst_name [$feed getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr index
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
