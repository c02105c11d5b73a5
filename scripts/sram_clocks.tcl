# SRAM clock pins and inputs at one corner: clock arrival and slew at each
# SRAM, the worst setup and hold slack over its inputs, and the setup and
# hold slack at its clock gate's enable where there is one

proc fail {message} {
    puts "sram_clocks: FAIL, $message"
    exit 1
}

foreach lib $::env(NLC_LIBS) {
    read_liberty $lib
}
read_db $::env(NLC_DB)
read_spef $::env(NLC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(NLC_SDC)

proc ps {value} {
    if {$value eq "" || abs($value) > 1e6} {
        return NA
    }
    return [format %.1f $value]
}

proc worst {pins side} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
        if {$slack ne "" && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

set srams [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] { get_full_name $cell }]]
if {[llength $srams] != 6} {
    fail "[llength $srams] SRAMs in $::env(NLC_DB)"
}
set output [open $::env(NLC_OUT) w]
puts $output "corner\tsram\tclock_arrival_ps\tclock_slew_ps\tinputs\tinput_setup_ps\tinput_hold_ps\tgate_enable_setup_ps\tgate_enable_hold_ps"
foreach name $srams {
    set clock [get_pins $name/clk]
    set inputs {}
    foreach pin [get_pins $name/* -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "clk"} {
            lappend inputs $pin
        }
    }
    set gate [get_cells -quiet [string range $name 0 end-6].u_clock_gate.u_icg]
    set gate_setup ""
    set gate_hold ""
    if {$gate ne ""} {
        set gate_setup [worst [get_pins [get_full_name $gate]/ENA] max]
        set gate_hold [worst [get_pins [get_full_name $gate]/ENA] min]
    }
    set row [list $::env(NLC_CORNER) $name [ps [get_property $clock arrival_max_rise]] [ps [get_property $clock slew_max_rise]] \
        [llength $inputs] [ps [worst $inputs max]] [ps [worst $inputs min]] [ps $gate_setup] [ps $gate_hold]]
    if {"NA" in [lrange $row 2 6]} {
        fail "$name has no timing at its clock or inputs: $row"
    }
    puts $output [join $row \t]
    puts "sram_clocks: [join $row { }]"
}
close $output
