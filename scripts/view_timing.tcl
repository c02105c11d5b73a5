# Worst setup and hold slack at each port, of the flat block or of its model

set output $::env(NLC_OUTPUT)
suppress_msg 1212
foreach lib $::env(NLC_LIBS) {
    read_liberty $lib
}

if {$::env(NLC_SIDE) eq "flat"} {
    read_db $::env(NLC_DB)
    read_spef $::env(NLC_SPEF)
    unset -nocomplain ::env(NLC_SCAN_FREE)
} else {
    # setup and hold models
    foreach path [list $::env(NLC_MODEL) $::env(NLC_HOLD_MODEL)] {
        if {![file exists $path]} {
            puts "view_timing: FAIL, no model $path"
            exit 1
        }
    }
    if {$::env(NLC_HOLD_MODEL) eq $::env(NLC_MODEL)} {
        read_liberty $::env(NLC_MODEL)
    } else {
        read_liberty -max $::env(NLC_MODEL)
        read_liberty -min $::env(NLC_HOLD_MODEL)
    }
    read_verilog $::env(NLC_WRAPPER)
    link_design nlc_wrapper
}
# write_timing_model leaves derates out of the model by design, so both sides
# are compared without them.
proc set_timing_derate {args} {}
set ::clock_tree_built 1
source $::env(NLC_SDC)

set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set file [open $output w]
puts $file "port\tsetup_ps\thold_ps"
set ports [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]
foreach port [lsort $ports] {
    if {$port in $clock_ports} {
        continue
    }
    set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
    set row [list $port]
    foreach side {max min} {
        set ends [find_timing_paths $direction [get_ports $port] -path_delay $side -group_path_count 1]
        if {[llength $ends]} {
            lappend row [format %.2f [get_property [lindex $ends 0] slack]]
        } else {
            lappend row -
        }
    }
    puts $file [join $row \t]
}
close $file
puts "view_timing: $::env(NLC_SIDE) port slacks written to $output"
