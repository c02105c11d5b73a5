# Notch keep-outs, SRAM columns and their channels

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
set inset [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# notch
# The rows already stop at the L, and OpenROAD reserves the notch on every
# layer for the polygonal die. The blockage keeps global placement out too.
create_blockage -region [list $notch_x $notch_y $width $height]

# SRAM columns
# The west column is mirrored so that its pins face east, and the column at
# the notch's west edge faces west, so both face the estimator between them.
# Each column is stacked from the core's north edge down.
set sram_master [[ord::get_db] findMaster fakeram_256x64]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set columns [list \
    [list $inset MY {ref_a cap0_a cap0_b}] \
    [list [expr {$notch_x - $inset - $sram_width}] R0 {ref_b cap1_a cap1_b}]]
set srams {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $sram_master} {
        lappend srams [$inst getName]
    }
}

# The SRAM pin centres lie 0.012 um above multiples of 0.048 um, as the M4
# tracks do, so an origin on a multiple of 0.048 um puts every pin on a track.
# Abutted SRAMs leave the lowest pin of the upper one too close to the M4
# obstruction of the lower one, so the column keeps 20 tracks between them.
set track 0.048
set gap [expr {20 * $track}]
set placed 0
foreach column $columns {
    lassign $column x orientation names
    set y [expr {$track * floor(($height - $inset - $sram_height) / $track)}]
    foreach name $names {
        set found [lsearch -all -inline $srams "*$name*"]
        if {[llength $found] != 1} {
            error "floorplan: expected one SRAM named like $name, found [llength $found]"
        }
        place_macro -macro_name [lindex $found 0] -location [list $x $y] -orientation $orientation -exact
        set y [expr {$y - $sram_height - $gap}]
        incr placed
    }
}
if {$placed != [llength $srams]} {
    error "floorplan: placed $placed of [llength $srams] SRAMs"
}

# hold buffer channels
# The SRAM pins need about five hold buffers each. A soft blockage keeps
# global placement out of a strip in front of each column, and leaves it to
# the buffers that repair adds later.
set channel 4.0
set halo $::env(MACRO_ROWS_HALO_X)
set column_bottom [expr {$y + $sram_height + $gap}]
set west_face [expr {$inset + $sram_width + $halo}]
set east_face [expr {$notch_x - $inset - $sram_width - $halo}]
create_blockage -soft -region [list $west_face $column_bottom [expr {$west_face + $channel}] $height]
create_blockage -soft -region [list [expr {$east_face - $channel}] $column_bottom $east_face $height]
