# SRAM clock pins off the tree builder's macro tree

# The tree builder puts the SRAMs on a macro tree of their own, which clocks
# them well ahead of their registers. Their clock pins are disconnected here
# and hung on the register tree by clock.tcl. An SRAM behind its own clock
# gate keeps the gate, and the gate's clock pin comes off the tree instead, so
# that the gate drives the SRAM through a buffer of its own.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set driver [[$pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
        set gate_pin [$gate findITerm CLK]
        lappend ::sram_clock_pins [list [$inst getName] [[$gate_pin getNet] getName] [$gate getName]]
        $gate_pin disconnect
    } elseif {$driver ne "NULL"} {
        error "clock: [$inst getName] clk is driven by [[$driver getInst] getName], neither a port nor a clock gate"
    } else {
        lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName] ""]
        $pin disconnect
    }
}
puts "clock: [llength $::sram_clock_pins] SRAM clock pins held back from the tree"

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# and above, so M5 is the closer estimate.
set_wire_rc -clock -layer M5

# Buffers in the tree's trunk every 100 um of wire
# With its default settings the tree builder takes each level's wire from
# its characterization, and whether that wire holds a buffer turns on the
# level's length, so the depth of the gate tree turns on which way its first
# level runs, which a few gates near the die's edge decide. 100 um is longer
# than the trunk's path from the root to a branch point of the last level
# (about 65 um), so the trunk is the root buffer and one buffer at each of
# those branch points, whichever way the first level runs (Layout 2, Run 14).
set_cts_config -distance_between_buffers 100
