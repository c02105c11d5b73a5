# Placed cells of a database by the step that made them

read_db $::env(NLC_DB)
set kinds [dict create]
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr kinds "SRAM"
        continue
    }
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        incr physical
        continue
    }
    set name [$inst getName]
    switch -regexp -- $name {
        {^hold[0-9]+$} { set kind "hold buffer" }
        {^(clkbuf|delaybuf|clkload|clkinv)} { set kind "clock tree" }
        {^(place|rebuffer|wire|load_slew|split|max_length|fanout)[0-9]+$} { set kind "repair buffer" }
        {^(input|output)[0-9]+$|_buffer$} { set kind "port buffer" }
        default {
            set kind [expr {[$master isSequential] ? "flop or latch" : "synthesized logic"}]
            if {[string match ICG* [$master getName]]} {
                set kind "clock gate"
            }
        }
    }
    dict incr kinds $kind
}
set total 0
dict for {kind count} $kinds {
    if {$kind ne "SRAM"} {
        incr total $count
    }
    puts [format "cell_kinds: %-18s %6d" $kind $count]
}
puts [format "cell_kinds: %-18s %6d" "all but SRAMs" $total]
puts [format "cell_kinds: %-18s %6d" "physical only" $physical]
