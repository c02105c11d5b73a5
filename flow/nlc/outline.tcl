# L outline from the scan netlist

# cell area, SRAMs included
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The L is the box less its northeast quarter, so it covers 3/4 of W x W.
# W is rounded up to a multiple of 1.08 um so that the notch edges fall on row
# and site boundaries.
set utilization [expr {$::env(NLC_START_UTILIZATION) / 100.0}]
set step 1.08
set width [expr {$step * ceil(sqrt($area / $utilization / 0.75) / $step)}]
set half [expr {$width / 2}]
set l_area [expr {0.75 * $width * $width}]
puts [format "outline: %.0f um2 of cells and SRAMs, box %.2f x %.2f um, L %.0f um2, starting utilization %.1f%%" \
    $area $width $width $l_area [expr {100 * $area / $l_area}]]

set ::env(DIE_AREA) [list 0 0 $width 0 $width $half $half $half $half $width 0 $width]

# The core stands 1.08 um inside the die on every edge, so that no strap but
# those on M9 reaches the boundary and becomes a supply pin.
set inset 1.08
set far [expr {$width - $inset}]
set ::env(CORE_AREA) [list $inset $inset $far $inset $far [expr {$half - $inset}] \
    [expr {$half - $inset}] [expr {$half - $inset}] [expr {$half - $inset}] $far $inset $far]

# Starting figures travel with the database for check_floorplan.tcl.
odb::dbDoubleProperty_create $block nlc_start_area $area
odb::dbDoubleProperty_create $block nlc_start_utilization [expr {100 * $area / $l_area}]
