# Connectivity of a synthesized netlist, one line per port and per pin

foreach lef $::env(NLC_LEFS) {
    read_lef $lef
}
read_verilog $::env(NLC_NETLIST)
link_design nlc
set block [ord::get_db_block]

set out [open $::env(NLC_OUT) w]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        puts $out "port\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    puts $out "cell\t[$inst getName]\t[$master getName]\t[expr {[$master isSequential] ? 1 : 0}]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isInputSignal] == 0 && [$iterm isOutputSignal] == 0} {
            continue
        }
        set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
        puts $out "pin\t[$inst getName]\t[[$iterm getMTerm] getName]\t$direction\t[$net getName]"
    }
}
close $out
puts "eco_netlist: [llength [$block getInsts]] cells of [file tail $::env(NLC_NETLIST)] written"
