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
# With its default settings the tree builder picks each level's wire from
# its characterization, and whether that wire carries a buffer turns on the
# level's length. On layout 2's placement the clock gates' region came out
# 100.8 um wide and 91.9 um tall, so the first level ran east-west with a
# segment of 26 wire units, which got a buffer, and the last level then got
# a forced buffer at each branch point: one buffer more on every gate's path
# than on release 1.0's region (90.4 by 90.4 um, first level north-south,
# 22 units, no buffer). With a fixed distance longer than any trunk path
# from the root to a leaf buffer, the trunk is the root buffer and one
# buffer at each last branch point, whichever way the first level runs.
set_cts_config -distance_between_buffers 100
