# SLVT share of the standard cells in a database

set limit 28.0
set db_path $::env(NLC_DB)
if {![file exists $db_path]} {
    puts "slvt_share: FAIL, no database $db_path"
    exit 1
}
read_db $db_path
set block [ord::get_db_block]

# Taps, fill and decap have no signal pins and always take the first Vt, so
# they are counted apart and left out of the share.
set cells 0
set slvt 0
set cell_area 0
set slvt_area 0
set physical 0
set srams 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr srams
        continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        incr physical
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        puts "slvt_share: FAIL, $name is not an ASAP7 standard cell"
        exit 1
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {$vt eq "SL"} {
        incr slvt
        set slvt_area [expr {$slvt_area + $area}]
    }
}
if {$srams != 6 || !$cells} {
    puts "slvt_share: FAIL, [file tail $db_path] holds $cells standard cells and $srams SRAMs, expected six"
    exit 1
}

set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt_share: %d of %d standard cells are SLVT, %.1f%% of their area; %d taps, fill and decap cells not counted" \
    $slvt $cells [expr {100.0 * $slvt_area / $cell_area}] $physical]
puts [format "FIGURE slvt_share_pct %.2f" $share]
if {$share > $limit} {
    puts [format "slvt_share: FAIL, %.1f%% SLVT in %s, limit %.0f%%" $share [file tail $db_path] $limit]
    exit 1
}
puts [format "slvt_share: PASS, %.1f%% SLVT in %s, limit %.0f%%" $share [file tail $db_path] $limit]
