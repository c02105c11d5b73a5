# Hold buffers by the class of the endpoint that needed them, one mode and corner a session

proc fail {message} {
    puts "hold_classes: FAIL, $message"
    exit 1
}

foreach name {NLC_DB NLC_SDC NLC_LIBS NLC_MODE NLC_CORNER NLC_OUT} {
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

# The flow's mode leaves scan_en free; sign-off's func mode holds it at 0.
if {$::env(NLC_MODE) ne "flow"} {
    unset -nocomplain ::env(NLC_SCAN_FREE)
} else {
    set ::env(NLC_SCAN_FREE) 1
}
set ::clock_tree_built 1
read_sdc $::env(NLC_SDC)
# extracted parasitics when given, else the flow's placement estimate
if {[info exists ::env(NLC_SPEF)] && $::env(NLC_SPEF) ne ""} {
    if {![file exists $::env(NLC_SPEF)]} {
        fail "missing $::env(NLC_SPEF)"
    }
    read_spef $::env(NLC_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# chain heads: hold buffers not driven by another hold buffer
proc is_hold {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}
set heads {}
set buffers 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    incr buffers
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_hold [$driver getInst]]} {
        lappend heads $inst
    }
}
if {$buffers == 0} {
    fail "no hold buffers in [file tail $::env(NLC_DB)]"
}

proc chain_size {inst} {
    set count 1
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
            incr count [chain_size [$iterm getInst]]
        }
    }
    return $count
}

proc pin_class {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} {
        return "output port"
    }
    set end_pin [get_property $end lib_pin_name]
    set end_master [get_property [get_cells -of_objects $end] ref_name]
    if {[string match fakeram* $end_master]} {
        return "SRAM pin"
    }
    if {[string match ICG* $end_master]} {
        return "clock gate enable"
    }
    if {$end_pin eq "SE"} {
        return "SE pin"
    }
    set from_port [get_property $start is_port]
    if {$end_pin eq "SI"} {
        return [expr {$from_port ? "SI pin from scan_in port" : "SI pin from scan neighbour"}]
    }
    return [expr {$from_port ? "D pin from input port" : "functional D pin"}]
}

set out [open $::env(NLC_OUT) w]
puts $out "head\tbuffers\tclass\tslack_ps\tchain_ps\tstart\tend"
set unresolved 0
if {[info exists ::env(NLC_LIMIT)]} {
    set heads [lrange $heads 0 $::env(NLC_LIMIT)-1]
}
foreach head $heads {
    set name [$head getName]
    set paths [find_timing_paths -through [get_pins $name/A] -path_delay min -group_path_count 1]
    if {![llength $paths]} {
        puts $out "$name\t[chain_size $head]\tunconstrained\t-\t-\t-\t-"
        incr unresolved
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set into 0.0
    set last 0.0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_full_name $pin] eq "$name/A"} {
            set into $last
        }
        set last $arrival
    }
    set chain [expr {$last - $into}]
    puts $out [format "%s\t%d\t%s\t%.1f\t%.1f\t%s\t%s" $name [chain_size $head] [pin_class $path] \
        $slack $chain [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
puts "hold_classes: $::env(NLC_MODE) $::env(NLC_CORNER): $buffers hold buffers in [llength $heads] chains, $unresolved chains on no timed path"
