# Stand-alone SDC of one mode at one corner, port budgets as numbers

set db_path $::env(NLC_DB)
set corner $::env(NLC_CORNER)
set source_sdc $::env(NLC_SDC)
set output $::env(NLC_OUTPUT)
foreach path [list $db_path $source_sdc $::env(NLC_SPEF)] {
    if {![file exists $path]} {
        puts "views_sdc: FAIL, no file $path"
        exit 1
    }
}

suppress_message STA 1212
foreach lib $::env(NLC_LIBS) {
    read_liberty $lib
}
read_db $db_path
read_spef $::env(NLC_SPEF)

# the SDC as sign-off reads it
unset -nocomplain ::env(NLC_SCAN_FREE)
set ::clock_tree_built 1
source $source_sdc

set file [open $source_sdc]
set lines [split [read $file] \n]
close $file

# budget variables and their arrivals
# A delay with -reference_pin counts from the late clock arrival at that pin
# for -max and from the early one for -min. An input delay adds the arrival
# and an output delay subtracts it, since the outside register is clocked that
# much later too.
set budgets {}
foreach line $lines {
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> name clock]} {
        set words [set ::$name]
        set index [lsearch -exact $words -reference_pin]
        if {$index < 0} {
            puts "views_sdc: FAIL, $name has no reference pin; is the clock tree in $db_path?"
            exit 1
        }
        set pin [lindex $words [expr {$index + 1}]]
        set mean [mean_clock_arrival $clock]
        set vertex [lindex [$pin vertices] 0]
        set arrival {}
        foreach side {min max} {
            set found [::clock_arrival::edges $vertex rise $side]
            set keys [dict keys $found [list $clock * rise]]
            if {[llength $keys] != 1} {
                puts "views_sdc: FAIL, $side arrival of $clock at [get_full_name $pin]: [llength $keys] values"
                exit 1
            }
            dict set arrival $side [sta::time_sta_ui [dict get $found [lindex $keys 0]]]
        }
        dict set budgets $name [dict create clock $clock pin [get_full_name $pin] mean $mean \
            min [dict get $arrival min] max [dict get $arrival max]]
        puts [format "views_sdc: %s %s mean %.2f ps, reference %s early %.2f late %.2f ps" $corner $clock \
            $mean [get_full_name $pin] [dict get $arrival min] [dict get $arrival max]]
    }
}
if {![dict size $budgets]} {
    puts "views_sdc: FAIL, no at_mean_arrival budget in $source_sdc"
    exit 1
}

# Rewrites one delay command with the budget's clock and a number on each side.
proc resolve {command variable rest} {
    upvar budgets budgets
    set budget [dict get $budgets $variable]
    set side ""
    if {[regexp {^(-max|-min)\s+(.*)$} $rest -> side rest]} {
        set side [string range $side 1 end]
    }
    if {![regexp {^([-0-9.]+)\s+(.*)$} $rest -> value objects]} {
        error "unparsed delay: $command \{*\}\$$variable $rest"
    }
    set result {}
    foreach each [expr {$side eq "" ? {max min} : [list $side]}] {
        set sign [expr {[string match *input* $command] ? 1 : -1}]
        set delay [format %.2f [expr {$value + $sign * [dict get $budget $each]}]]
        set add [expr {$side eq "" && $each eq "min" && ![string match *-add_delay* $objects] ? " -add_delay" : ""}]
        lappend result "$command -clock [dict get $budget clock] -$each $delay$add $objects"
    }
    return $result
}

set written [list \
    "# nlc [file rootname [file tail $source_sdc]] mode at the $corner corner (ps, fF)" \
    "# Written by scripts/views_sdc.tcl from [file tail $source_sdc] and [file tail $db_path]." \
    "# Port budgets count from the mean clock arrival of that database, resolved to numbers."]
set header 1
foreach line $lines {
    if {$header && [string match "#*" $line]} {
        continue
    }
    set header 0
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
        continue
    }
    if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> indent name clock]} {
        set budget [dict get $budgets $name]
        lappend written [format "%s# %s: mean arrival %.2f ps, early %.2f and late %.2f ps at %s" $indent $clock \
            [dict get $budget mean] [dict get $budget min] [dict get $budget max] [dict get $budget pin]]
        continue
    }
    if {[regexp {^(\s*set_(?:input|output)_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $line -> command name rest]} {
        if {![dict exists $budgets $name]} {
            puts "views_sdc: FAIL, unparsed line: $line"
            exit 1
        }
        lappend written {*}[resolve $command $name $rest]
        continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]} {
        puts "views_sdc: FAIL, unparsed line: $line"
        exit 1
    }
    lappend written $line
}

file mkdir [file dirname $output]
set file [open $output w]
puts $file [join $written \n]
close $file
puts "views_sdc: $output written"

# boundary constraints
# The macro's model holds the block's internal exceptions and derates, so the
# integrator's part keeps only what names ports and clocks. A paragraph whose
# every command goes is dropped with its comment.
set internal {}
foreach line $written {
    if {[regexp {^\s*set\s+(\w+)\s+\[(get_pins|get_cells|get_lib_cells|get_nets)\M} $line -> name]} {
        lappend internal $name
    }
}
proc is_internal {line internal} {
    if {[regexp {get_pins|get_cells|get_lib_cells|get_nets|set_timing_derate} $line]} {
        return 1
    }
    foreach name $internal {
        if {[regexp "\\\$$name\\M" $line]} {
            return 1
        }
    }
    return 0
}
set boundary [list \
    "# nlc [file rootname [file tail $source_sdc]] mode at the $corner corner, boundary of the macro (ps, fF)" \
    "# Written by scripts/views_sdc.tcl from [file tail $source_sdc] and [file tail $db_path]."]
set paragraph {}
set kept 0
foreach line [concat [lrange $written 3 end] {""}] {
    if {[string trim $line] eq ""} {
        if {$kept} {
            lappend boundary {*}$paragraph ""
        }
        set paragraph {}
        set kept 0
        continue
    }
    if {[is_internal $line $internal]} {
        continue
    }
    lappend paragraph $line
    if {![regexp {^\s*(#|\})} $line]} {
        set kept 1
    }
}
set boundary_output [file rootname $output]_boundary.sdc
set file [open $boundary_output w]
puts $file [join $boundary \n]
close $file
puts "views_sdc: $boundary_output written"
