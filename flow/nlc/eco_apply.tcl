# Threshold-voltage swaps of the ECO, made on the routed database

read_db $::env(NLC_ECO_IN)
set db [ord::get_db]
set block [ord::get_db_block]

set count 0
set list [open $::env(NLC_ECO_SWAPS)]
while {[gets $list line] >= 0} {
    lassign [split $line \t] name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
        error "eco_apply: $name is not a $old in [file tail $::env(NLC_ECO_IN)]"
    }
    $inst swapMaster [$db findMaster $new]
    incr count
}
close $list
puts "eco_apply: $count cells swapped"

write_db $::env(NLC_ECO_OUT)
