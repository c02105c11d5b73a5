# nlc functional mode (ps, fF)

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clocks
create_clock -name core_clk -period 888.8 [get_ports core_clk]
create_clock -name fabric_clk -period 4000 [get_ports fabric_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# scan enable
# Sign-off holds scan_en at 0 in functional mode. The flow leaves it free
# (NLC_SCAN_FREE), so that repair also sees the shift paths and buffers the
# enable net. The tester switches it between bursts of clocks, so its delay
# outside the block is 0 and only its own buffer tree is timed.
set scan_free [expr {[info exists ::env(NLC_SCAN_FREE)] && $::env(NLC_SCAN_FREE)}]
if {!$scan_free} {
    # functional mode: scan shift off
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so it carries twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# sample stream
set sample_inputs [get_ports {in_valid in_pilot in_data[*]}]
set sample_outputs [get_ports {out_valid out_pilot out_data[*]}]
set_input_delay {*}$core_outside -max 355 $sample_inputs
set_input_delay {*}$core_outside -min 0 $sample_inputs
set_output_delay {*}$core_outside -max 355 $sample_outputs
set_output_delay {*}$core_outside -min 0 $sample_outputs

# configuration stream
set config_inputs [get_ports {cfg_in_tvalid cfg_in_tdata[*] cfg_in_tlast cfg_out_tready}]
set config_outputs [get_ports {cfg_in_tready cfg_out_tvalid cfg_out_tdata[*] cfg_out_tlast}]
set_input_delay {*}$fabric_outside -max 2000 $config_inputs
set_input_delay {*}$fabric_outside -min 0 $config_inputs
set_output_delay {*}$fabric_outside -max 2000 $config_outputs
set_output_delay {*}$fabric_outside -min 0 $config_outputs

# scan ports
# Chains 0 to 14 run on core_clk and chain 15 on fabric_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports scan_in[$chain]]
    lappend core_scan_out [get_ports scan_out[$chain]]
}
set fabric_scan_in [get_ports {scan_in[15]}]
set fabric_scan_out [get_ports {scan_out[15]}]
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_input_delay {*}$fabric_outside -max 4000 $fabric_scan_in
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_output_delay {*}$fabric_outside -max 4000 $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_out

if {$scan_free} {
    set scan_enable [get_ports scan_en]
    set_input_delay {*}$core_outside 0 $scan_enable
    set_input_delay {*}$fabric_outside 0 -add_delay $scan_enable

    # scan_en settles before either clock runs, so each clock times only its own registers.
    set_false_path -from [get_clocks core_clk] -through $scan_enable -to [get_clocks fabric_clk]
    set_false_path -from [get_clocks fabric_clk] -through $scan_enable -to [get_clocks core_clk]

    # A 97-load select net met the slew limit at global route and missed it
    # by 40 ps once routed, so repair splits nets of more than 32 loads. The
    # limit is the flow's own; sign-off reads no fanout limit.
    set_max_fanout 32 [current_design]
}

# The scan ports carry data only in shift mode, where they have 10 ns. Here
# they keep their hold check and lose the setup check at the functional clock.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# resets
# Both resets are asynchronous inputs and enter a three-flop synchronizer in
# their own domain. Each gets a delay on its own clock so that its path is
# constrained, the bound below replaces the setup check, and the hold check
# goes because the input has no phase relation to the clock.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock fabric_clk 0 [get_ports fabric_rst_n]
set reset_first [get_pins {*reset_sync.stages[0]*/D}]
set_max_delay 888 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}] -to $reset_first
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}] -to $reset_first

# clock crossings
# core_clk and fabric_clk are asynchronous. Every crossing ends on the first
# stage of a two-flop synchronizer or is the data of a Gray-pointer FIFO, whose
# pointers cross through synchronizers. Each is bounded by one core period
# from the launching register, without its clock latency, and its hold check
# goes because the two clocks have no phase relation.
set sync_first [get_pins {*.meta*/D}]
set_max_delay 888 -ignore_clock_latency -to $sync_first
set_false_path -hold -to $sync_first

# FIFO entries are written on the sending clock and read through the read
# mux by the receiving one. Requests go from fabric_clk to core_clk and
# responses the other way.
set request_entries [get_pins {u_request_fifo.g_entry*.entry*/CLK}]
set_max_delay 888 -ignore_clock_latency -from $request_entries -to [get_clocks core_clk]
set_false_path -hold -from $request_entries -to [get_clocks core_clk]
set response_entries [get_pins {u_response_fifo.g_entry*.entry*/CLK}]
set_max_delay 888 -ignore_clock_latency -from $response_entries -to [get_clocks fabric_clk]
set_false_path -hold -from $response_entries -to [get_clocks fabric_clk]
