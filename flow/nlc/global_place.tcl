# Scan chains by location, once the cells have their global places

source $::env(NLC_ROOT)/flow/lib/scan.tcl
stitch_scan_chains

# supply pins of the port and repair buffers that placement added
global_connect
