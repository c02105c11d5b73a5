# Scan flops on the synthesized database, before any SDC names them

source $::env(NLC_ROOT)/flow/lib/scan.tcl
read_db $::env(NLC_RESULTS)/1_synth_noscan.odb
swap_scan_flops
write_db $::env(NLC_RESULTS)/1_synth.odb
