# Written netlists against the final database's instances

set failures 0
proc fail {text} {
    puts "view_check_netlist: FAIL, $text"
    incr ::failures
}
foreach path [list $::env(NLC_DB) $::env(NLC_NETLIST) $::env(NLC_PHYSICAL_NETLIST)] {
    if {![file exists $path]} {
        puts "view_check_netlist: FAIL, no file $path"
        exit 1
    }
}

# instance counts of the final database
read_db $::env(NLC_DB)
set total 0
set logical 0
foreach inst [[ord::get_db_block] getInsts] {
    incr total
    set signals 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signals 1
            break
        }
    }
    incr logical $signals
}

# instances in each netlist
# Every instance in a written netlist starts a line with its master, its name and "(".
proc count_instances {path} {
    set file [open $path]
    set count 0
    set inside 0
    while {[gets $file line] >= 0} {
        if {[regexp {^module nlc\M} $line]} {
            set inside 1
        } elseif {[regexp {^endmodule} $line]} {
            set inside 0
        } elseif {$inside && [regexp {^\s+[A-Za-z_][A-Za-z0-9_]*\s+\S+\s+\(} $line]} {
            incr count
        }
    }
    close $file
    return $count
}
set written [count_instances $::env(NLC_NETLIST)]
set written_physical [count_instances $::env(NLC_PHYSICAL_NETLIST)]
puts "view_check_netlist: netlist $written instances, database $logical without physical-only cells"
puts "view_check_netlist: netlist with physical cells $written_physical instances, database $total"
if {$written != $logical} {
    fail "[file tail $::env(NLC_NETLIST)] has $written instances, the database $logical"
}
if {$written_physical != $total} {
    fail "[file tail $::env(NLC_PHYSICAL_NETLIST)] has $written_physical instances, the database $total"
}

if {$failures} {
    exit 1
}
puts "view_check_netlist: PASS"
