# Setup repair once the placement is legal

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# supply pins of the repair buffers
global_connect
