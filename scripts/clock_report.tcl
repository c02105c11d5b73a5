# Clock insertion delay, global skew and port-register offset at one corner

proc fail {message} {
    puts "clock_report: FAIL, $message"
    exit 1
}

foreach name {NLC_DB NLC_SDC NLC_LIBS NLC_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [concat $::env(NLC_DB) $::env(NLC_SDC) $::env(NLC_LIBS)] {
    if {![file exists $path]} {
        fail "missing $path"
    }
}

foreach lib $::env(NLC_LIBS) {
    read_liberty $lib
}
read_db $::env(NLC_DB)
set block [ord::get_db_block]
unset -nocomplain ::env(NLC_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(NLC_SDC)
if {[info exists ::env(NLC_SPEF)] && $::env(NLC_SPEF) ne ""} {
    if {![file exists $::env(NLC_SPEF)]} {
        fail "missing $::env(NLC_SPEF)"
    }
    read_spef $::env(NLC_SPEF)
    set parasitics "extracted"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# sample port registers
set port_registers {}
set sample_inputs [get_ports {in_valid in_pilot in_data[*]}]
foreach path [find_timing_paths -from $sample_inputs -group_path_count 10000 -endpoint_path_count 1] {
    lappend port_registers [get_full_name [[get_property $path endpoint] instance]]
}
set sample_outputs [get_ports {out_valid out_pilot out_data[*]}]
foreach path [find_timing_paths -to $sample_outputs -group_path_count 10000 -endpoint_path_count 1] {
    lappend port_registers [get_full_name [[get_property $path startpoint] instance]]
}
set port_registers [lsort -unique $port_registers]
if {![llength $port_registers]} {
    fail "no sample port registers found"
}

set out ""
if {[info exists ::env(NLC_OUT)]} {
    set out [open $::env(NLC_OUT) w]
    puts $out "clock\tregister\tlatency_ps"
}
puts [format "clock_report: %s, corner %s, parasitics %s" [file tail $::env(NLC_DB)] $::env(NLC_CORNER) $parasitics]
puts [format "%-11s %8s %9s %9s %9s %9s %11s" clock registers min_ps mean_ps max_ps skew_ps port_ps]
foreach clock {core_clk fabric_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![llength $pins]} {
        fail "$clock has no propagated register latencies"
    }
    set times {}
    set port_offset 0.0
    set port_worst ""
    set mean [expr {[lindex [dict values $means] 0] * 1e12}]
    dict for {pin corners} $pins {
        set time [expr {[lindex [dict values $corners] 0] * 1e12}]
        lappend times $time
        set register [get_full_name [$pin instance]]
        if {$out ne ""} {
            puts $out [format "%s\t%s\t%.1f" $clock $register $time]
        }
        if {$clock eq "core_clk" && $register in $port_registers} {
            if {abs($time - $mean) > abs($port_offset)} {
                set port_offset [expr {$time - $mean}]
                set port_worst $register
            }
        }
    }
    set min [tcl::mathfunc::min {*}$times]
    set max [tcl::mathfunc::max {*}$times]
    set port_text [expr {$clock eq "core_clk" ? [format "%+.1f" $port_offset] : "-"}]
    puts [format "%-11s %8d %9.1f %9.1f %9.1f %9.1f %11s" $clock [llength $times] $min $mean $max [expr {$max - $min}] $port_text]
    if {$clock eq "core_clk"} {
        set core_mean $mean
        set core_skew [expr {$max - $min}]
    }
    if {$port_worst ne ""} {
        puts "clock_report: sample port register furthest from the mean: $port_worst"
        set port_offsets($::env(NLC_CORNER)) $port_offset
    }
}
if {$out ne ""} {
    close $out
}

# clock gates against their registers
proc gate_registers {net} {
    set registers {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set output [$inst getFirstOutput]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            } elseif {[[$inst getMaster] isSequential]} {
                lappend registers $inst
            }
        }
    }
    return $registers
}
set dbu [$block getDbUnitsPerMicron]
set gates 0
set distances {}
set sizes {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set registers [gate_registers [[$inst findITerm GCLK] getNet]]
    if {![llength $registers]} {
        continue
    }
    set sx 0
    set sy 0
    foreach register $registers {
        lassign [$register getLocation] x y
        incr sx $x
        incr sy $y
    }
    lassign [$inst getLocation] gx gy
    set n [llength $registers]
    lappend distances [expr {(abs($gx - $sx / $n) + abs($gy - $sy / $n)) / double($dbu)}]
    lappend sizes $n
    incr gates
}
if {!$gates} {
    fail "no clock gates found"
}
puts [format "clock_report: %d clock gates, %d to %d registers each, gate to the centre of its registers %.1f um mean, %.1f um at most" \
    $gates [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes] \
    [expr {[tcl::mathop::+ {*}$distances] / $gates}] [tcl::mathfunc::max {*}$distances]]

# DR9 bound on the sample port registers
set bound [expr {[info exists ::env(NLC_PORT_BOUND)] ? $::env(NLC_PORT_BOUND) : 30.0}]
if {![info exists port_offsets($::env(NLC_CORNER))]} {
    fail "no sample port register offset measured"
}
set offset $port_offsets($::env(NLC_CORNER))
if {abs($offset) > $bound} {
    fail [format "a sample port register is %+.1f ps from the mean core_clk arrival, over %.1f ps" $offset $bound]
}

# Plan bounds on the tree, given for SS only
set text [format "sample port registers within %.1f ps of the mean core_clk arrival (%+.1f ps)" $bound $offset]
if {[info exists ::env(NLC_INSERTION_BOUND)]} {
    if {$core_mean > $::env(NLC_INSERTION_BOUND)} {
        fail [format "mean core_clk insertion delay %.1f ps, over %s ps" $core_mean $::env(NLC_INSERTION_BOUND)]
    }
    append text [format ", mean insertion %.1f ps within %s ps" $core_mean $::env(NLC_INSERTION_BOUND)]
}
if {[info exists ::env(NLC_SKEW_BOUND)]} {
    if {$core_skew > $::env(NLC_SKEW_BOUND)} {
        fail [format "core_clk global skew %.1f ps, over %s ps" $core_skew $::env(NLC_SKEW_BOUND)]
    }
    append text [format ", global skew %.1f ps within %s ps" $core_skew $::env(NLC_SKEW_BOUND)]
}
puts "clock_report: PASS at $::env(NLC_CORNER), $text"
