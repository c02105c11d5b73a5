# Verilog netlist of a database, without taps, fill and decap

set db_path $::env(NLC_DB)
set netlist $::env(NLC_NETLIST)
if {![file exists $db_path]} {
    puts "write_netlist: FAIL, no database $db_path"
    exit 1
}
read_db $db_path
set block [ord::get_db_block]

# Physical-only masters have no signal pins, and their models would be empty.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}

set left 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $physical} {
        incr left
    }
}
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
puts "write_netlist: $left instances of [file tail $db_path] written to $netlist"
