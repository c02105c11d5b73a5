# Functional-mode timing of a placed database, as sign-off reads the SDC

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(NLC_DB)

# Sign-off holds scan_en at 0, so the flow's free scan enable is dropped here.
unset -nocomplain ::env(NLC_SCAN_FREE)
set ::clock_tree_built [expr {$::env(NLC_STAGE) in {cts route final}}]
read_sdc $::env(NLC_ROOT)/constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed database is extracted, one SPEF read for each corner. Before
# routing the placement's estimate serves.
if {$::env(NLC_STAGE) in {route final}} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(NLC_REPORTS)/$::env(NLC_STAGE).spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
} else {
    estimate_parasitics -placement
}

# cells
set block [ord::get_db_block]
set cells 0
set taps 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} {
        incr taps
    } elseif {![$master isBlock] && ![$master isFiller]} {
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
puts [format "cells: %d placed standard cells (%.1f%% SLVT), %d taps, six SRAMs" $cells [expr {100.0 * $slvt / $cells}] $taps]

# clock tree
if {$::clock_tree_built} {
    puts "\n== clock skew"
    report_clock_skew
}

# slack
puts "\n== setup, worst and total negative slack over SS and FF"
report_wns -max
report_tns -max
puts "\n== hold"
report_wns -min
report_tns -min

puts "\n== worst setup paths"
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -format full

# ports
set sample_inputs [get_ports {in_valid in_pilot in_data[*]}]
set sample_outputs [get_ports {out_valid out_pilot out_data[*]}]
set config_inputs [get_ports {cfg_in_tvalid cfg_in_tdata[*] cfg_in_tlast cfg_out_tready}]
set config_outputs [get_ports {cfg_in_tready cfg_out_tvalid cfg_out_tdata[*] cfg_out_tlast}]
foreach {label direction ports} [list \
    "sample inputs to their first flops" -from $sample_inputs \
    "last flops to the sample outputs" -to $sample_outputs \
    "configuration inputs" -from $config_inputs \
    "configuration outputs" -to $config_outputs] {
    puts "\n== $label"
    report_checks -path_delay max $direction $ports -format full
    report_checks -path_delay min $direction $ports -format end
}
