# Parasitics and timing model of the final database at one corner

set db_path $::env(NLC_DB)
set corner $::env(NLC_CORNER)
set views $::env(NLC_VIEWS)
if {![file exists $db_path]} {
    puts "views_corner: FAIL, no database $db_path"
    exit 1
}
file mkdir $views/spef $views/lib

suppress_message STA 1212
foreach lib $::env(NLC_LIBS) {
    read_liberty $lib
}
read_db $db_path

# extraction
# ASAP7 has one set of RC rules, so every corner's SPEF comes from the same file.
set spef $views/spef/nlc_$corner.spef
extract_parasitics -ext_model_file $::env(NLC_RCX_RULES)
write_spef $spef
read_spef $spef

# The model leaves out the clock port's driving cell, which write_timing_model
# would add into every arc, and keeps scan_en free so that it gets its own
# checks. The integrator's SDC gives the driver back.
rename set_driving_cell set_driving_cell_sdc
proc set_driving_cell {args} {}
set ::env(NLC_SCAN_FREE) 1
set ::clock_tree_built 1
source $::env(NLC_SDC)
rename set_driving_cell {}
rename set_driving_cell_sdc set_driving_cell

set model $views/lib/nlc_$corner.lib
write_timing_model -library_name nlc_$corner -cell_name nlc $model

# clock-to-output arrivals for the hold model
# write_timing_model keeps only the late arrival at each output, taken with
# the SDC's output load on the port, and builds its table from the port's own
# capacitance up. The hold model needs the early arrival and that load too.
unset_timing_derate
proc clocked_arrivals {side} {
    sta::find_timing
    set found {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} {
                    continue
                }
                set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
                set time [expr {[$path arrival] - [[sta::find_clock $clock] time $clock_edge]}]
                set key [list $name $clock $clock_edge $edge]
                if {[dict exists $found $key]} {
                    set time [tcl::mathfunc::$side $time [dict get $found $key]]
                }
                dict set found $key $time
            }
            $paths finish
        }
    }
    return $found
}
set late [clocked_arrivals max]
set early [clocked_arrivals min]

set arrivals $views/logs/arrivals_$corner.tsv
set file [open $arrivals w]
puts $file "port\tclock\tclock_edge\toutput_edge\tload_ff\tlate_ps\tearly_ps"
foreach key [lsort [dict keys $late]] {
    if {![dict exists $early $key]} {
        puts "views_corner: FAIL, no early arrival at $key"
        exit 1
    }
    set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports [lindex $key 0]] max]]
    puts $file [format "%s\t%.4f\t%.4f\t%.4f" [join $key \t] $load \
        [sta::time_sta_ui [dict get $late $key]] [sta::time_sta_ui [dict get $early $key]]]
}
close $file
if {![dict size $late] || [dict size $late] != [dict size $early]} {
    puts "views_corner: FAIL, [dict size $late] late and [dict size $early] early arrivals at the outputs"
    exit 1
}
puts "views_corner: $corner model $model, parasitics $spef, [dict size $late] output arrivals in $arrivals"
