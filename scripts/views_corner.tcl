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
puts "views_corner: $corner model $model, parasitics $spef"
