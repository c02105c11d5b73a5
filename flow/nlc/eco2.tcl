# ECO 2 on ECO 1's routed database: a clock gate ahead of each SRAM's clock
# buffer, at the tap that flow/nlc/eco2_taps.tcl chose, enabled by the SRAM's
# chip enable, with the test enable on scan_en

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_start.odb 5_route_start.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set ::eco_name eco2

source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

proc fail {message} {
    puts "eco2: FAIL, $message"
    exit 1
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set touched_nets [dict create]
proc connect_pin {iterm net} {
    global touched_nets
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched_nets [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched_nets [$net getName] $net
}

# The test enable comes from the nearest gate's scan enable net.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
proc nearest_scan_enable {x y} {
    global gates
    set best ""
    foreach gate $gates {
        lassign [$gate getLocation] gx gy
        set distance [expr {abs($gx - $x) + abs($gy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [[$gate findITerm SE] getNet]]
        }
    }
    return [lindex $best 1]
}

set file [open $::env(NLC_ECO2_TAPS)]
set lines [lrange [split [string trim [read $file]] \n] 1 end]
close $file
if {[llength $lines] != 6} {
    fail "[llength $lines] taps in $::env(NLC_ECO2_TAPS)"
}

# gates
set master [$db findMaster ICGx1_ASAP7_75t_R]
set new_insts {}
set changes {}
foreach line $lines {
    lassign [split $line \t] sram_name buffer_name tap_name
    set sram [$block findInst $sram_name]
    set buffer [$block findInst $buffer_name]
    set tap [$block findNet $tap_name]
    if {$sram eq "NULL" || $buffer eq "NULL" || $tap eq "NULL"} {
        fail "cannot find $sram_name, $buffer_name or $tap_name"
    }
    if {[[$sram findITerm clk] getNet] ne [[$buffer findITerm Y] getNet]} {
        fail "$buffer_name does not drive the clock of $sram_name"
    }
    set ce [[$sram findITerm ce_in] getNet]
    set prefix [string range $sram_name 0 end-[string length .u_ram]]
    set gate [odb::dbInst_create $block $master $prefix.u_clock_gate.u_icg]
    lassign [$buffer getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    connect_pin [$gate findITerm CLK] $tap
    connect_pin [$gate findITerm ENA] $ce
    connect_pin [$gate findITerm SE] [nearest_scan_enable $x $y]
    set gated [odb::dbNet_create $block $prefix.ram_clk]
    $gated setSigType CLOCK
    connect_pin [$gate findITerm GCLK] $gated
    set old [[$buffer findITerm A] getNet]
    connect_pin [$buffer findITerm A] $gated
    if {[llength [$old getITerms]] < 2} {
        fail "[$old getName] is left without a load"
    }
    lappend new_insts $gate
    lappend changes "added\t[$gate getName]\t[$master getName]"
    puts "eco2: [$gate getName] clocked from $tap_name, enabled by [$ce getName], drives $buffer_name in place of [$old getName]"
}
global_connect

# Only the gates move: every other cell is held firm while the detailed
# placer legalizes them into the space that the fill gave up.
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement
foreach gate $new_insts {
    lassign [$gate getLocation] x y
    puts [format "eco2: %s placed at %.3f %.3f" [$gate getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
set file [open $::env(NLC_ECO2_CHANGES) w]
puts $file [join $changes \n]
close $file
write_db $::env(RESULTS_DIR)/5_5_eco2_placed.odb

# Nets whose pins changed lose their wires and are routed again.
dict for {name net} $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco2_congestion.rpt
puts "eco2: [dict size $touched_nets] nets to route"

source $::env(NLC_ROOT)/flow/lib/eco_stage_route.tcl
file delete $::env(RESULTS_DIR)/eco2_obstructions.txt
set routed [route_round "round 1" $::env(REPORTS_DIR)/eco2_route_drc.rpt]
set file [open $::env(RESULTS_DIR)/eco2_routed_nets.txt w]
puts $file [join $routed \n]
close $file
write_db $::env(RESULTS_DIR)/5_5_eco2_routed.odb
puts "eco2: round 1 written, [llength $routed] nets routed"
