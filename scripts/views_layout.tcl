# Abstract, outline and netlists of the final database

set db_path $::env(NLC_DB)
set views $::env(NLC_VIEWS)
if {![file exists $db_path]} {
    puts "views_layout: FAIL, no database $db_path"
    exit 1
}
read_db $db_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $views/lef $views/verilog

# abstract and outline for views_lef.py
write_abstract_lef $views/lef/nlc_abstract.lef
set points [[$block getDieAreaPolygon] getPoints]
set file [open $views/lef/nlc_outline.txt w]
for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    puts $file [format "%.3f %.3f" [expr {double([$point getX]) / $dbu}] [expr {double([$point getY]) / $dbu}]]
}
close $file

# netlists
# Physical-only masters have no signal pins: taps, fill and decap.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog $views/verilog/nlc_physical.v
write_verilog -remove_cells $physical $views/verilog/nlc.v
puts "views_layout: [llength [$block getInsts]] instances, [llength $physical] physical-only masters left out of nlc.v"
