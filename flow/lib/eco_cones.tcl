# Functional ECO on a routed database, named by NLC_ECO_NAME: the changed
# cones of the patched netlist are copied in, the old ones swept, and only new
# cells placed. flow/nlc/eco1.tcl holds the same steps as ECO 1 ran them and
# stays as released.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_start.odb 5_route_start.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set eco $::env(NLC_ECO_NAME)
set ::eco_name $eco

# The router's incremental mode records every edit from here on.
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

proc fail {message} {
    puts "$::eco_name: FAIL, $message"
    exit 1
}

proc stateful {inst} {
    return [regexp {^(DFF|SDF|ICG|ASYNC|DHL|DLL|fakeram)} [[$inst getMaster] getName]]
}

# registers by their name up to Yosys's suffix
set registers [dict create]
foreach inst [$block getInsts] {
    if {[stateful $inst]} {
        dict set registers [lindex [split [$inst getName] \$] 0] $inst
    }
}

set patch [open $::env(NLC_ECO_PATCH)]
set lines [split [string trim [read $patch]] \n]
close $patch
if {![llength $lines]} {
    fail "the patch $::env(NLC_ECO_PATCH) is empty"
}

proc register_inst {name} {
    global registers
    if {![dict exists $registers $name]} {
        fail "no register $name in the database"
    }
    return [dict get $registers $name]
}

# An input port's logic hangs below its port buffer.
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no port $name"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[$bterm getIoType] eq "INPUT" && [llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            return [[$buffer getFirstOutput] getNet]
        }
    }
    return $net
}

set created_nets [dict create]
set touched_nets [dict create]
set new_insts {}
set tie_count 0

proc reference_net {reference near} {
    global block db created_nets new_insts tie_count
    lassign [split $reference :] kind name pin
    switch $kind {
        net {
            if {![dict exists $created_nets $name]} {
                dict set created_nets $name [odb::dbNet_create $block $name]
            }
            return [dict get $created_nets $name]
        }
        port {
            return [port_net $name]
        }
        reg {
            set inst [register_inst $name]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                fail "register [$inst getName] has no pin $pin"
            }
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [odb::dbNet_create $block ${::eco_name}_net_[$inst getId]_$pin]
            }
            return [$iterm getNet]
        }
        const {
            set master [expr {$name eq "1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
            set tie [odb::dbInst_create $block [$db findMaster $master] ${::eco_name}_tie_[incr tie_count]]
            lappend new_insts $tie
            set net [odb::dbNet_create $block ${::eco_name}_tie_net_$tie_count]
            [$tie getFirstOutput] connect $net
            return $net
        }
    }
    fail "cannot read the reference $reference"
}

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

# fan-in of a net through combinational cells, for the sweep
proc old_cone {net} {
    set cells {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[stateful $inst]} {
                continue
            }
            lappend cells $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return $cells
}

# The scan successor of a flop: the SI pin reached from its output through
# buffers and inverters only, hold buffers included.
proc scan_successor {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    set found {}
    for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend found $iterm
                } elseif {[regexp {^(BUF|INV|HB)} $master] && [$load getFirstOutput] ne "NULL"} {
                    lappend next [[$load getFirstOutput] getNet]
                }
            }
        }
        set nets $next
    }
    if {[llength $found] != 1} {
        fail "[$inst getName] has [llength $found] scan successors"
    }
    return [lindex $found 0]
}

# endpoints and their old cones
set changes {}
set endpoints {}
set sweep {}
set removed 0
foreach line $lines {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        endpoint {
            lassign $fields - point reference
            lassign [split $point :] kind name pin
            if {$kind eq "out"} {
                set bterm [$block findBTerm $name]
                set driver [[$bterm getNet] getFirstOutput]
                if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                    fail "output $name has no port buffer"
                }
                set iterm [[$driver getInst] findITerm A]
            } elseif {[dict exists $registers $name]} {
                set iterm [[dict get $registers $name] findITerm $pin]
            } else {
                set iterm ""
            }
            if {$iterm ne ""} {
                lappend sweep {*}[old_cone [$iterm getNet]]
            }
            lappend endpoints $point $reference
        }
        remove {
            set inst [register_inst [lindex $fields 1]]
            lappend sweep {*}[old_cone [[$inst findITerm D] getNet]]
            set successor [scan_successor $inst]
            connect_pin $successor [[$inst findITerm SI] getNet]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    dict set touched_nets [[$iterm getNet] getName] [$iterm getNet]
                }
            }
            dict unset registers [lindex $fields 1]
            lappend changes "removed\t[$inst getName]"
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}

# new registers, as scan flops beside a kept register on their clock
set added 0
foreach line $lines {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "register"} {
        continue
    }
    lassign $fields - name inst_name master partner_name
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
        fail "new register $inst_name is a $master, which has no scan twin"
    }
    set partner [register_inst $partner_name]
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $inst_name]
    lappend new_insts $flop
    lappend changes "register\t$inst_name"
    dict set registers $name $flop
    lassign [$partner getLocation] x y
    $flop setLocation $x $y
    connect_pin [$flop findITerm CLK] [[$partner findITerm CLK] getNet]
    connect_pin [$flop findITerm SE] [[$partner findITerm SE] getNet]
    set successor [scan_successor $partner]
    connect_pin [$flop findITerm SI] [$successor getNet]
    connect_pin [$flop findITerm QN] [odb::dbNet_create $block ${::eco_name}_net_q_$added]
    connect_pin $successor [[$flop findITerm QN] getNet]
    incr added
}

# copied gates
set copied 0
foreach line $lines {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "cell"} {
        lassign $fields - name master
        set cell [odb::dbInst_create $block [$db findMaster $master] $name]
        if {$cell eq "NULL"} {
            fail "cannot create $name ($master)"
        }
        lappend new_insts $cell
        incr copied
    }
}
foreach line $lines {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "connect"} {
        lassign $fields - name pin reference
        set iterm [[$block findInst $name] findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "$name has no pin $pin"
        }
        connect_pin $iterm [reference_net $reference $name]
    }
}

# endpoints onto the new cones
foreach {point reference} $endpoints {
    lassign [split $point :] kind name pin
    set net [reference_net $reference ""]
    if {$kind eq "out"} {
        set driver [[[$block findBTerm $name] getNet] getFirstOutput]
        connect_pin [[$driver getInst] findITerm A] $net
    } else {
        connect_pin [[register_inst $name] findITerm $pin] $net
    }
}

# dead gates of the old cones
set swept 0
set again 1
while {$again} {
    set again 0
    set left {}
    foreach inst $sweep {
        if {[$block findInst [$inst getName]] eq "NULL" || [$block findInst [$inst getName]] ne $inst} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
                    set used 1
                }
            }
        }
        if {$used} {
            lappend left $inst
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set touched_nets [[$iterm getNet] getName] [$iterm getNet]
            }
        }
        lappend changes "removed\t[$inst getName]"
        odb::dbInst_destroy $inst
        incr swept
        set again 1
    }
    set sweep [lsort -unique $left]
}
set emptied 0
dict for {name net} $touched_nets {
    if {[$block findNet $name] ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        dict unset touched_nets $name
        incr emptied
    }
}
puts "$eco: $added registers added, $removed removed, $copied gates copied, $swept old gates swept, [dict size $touched_nets] nets touched"

# places: each new cell at the centre of the cells it connects to
for {set round 0} {$round < 3} {incr round} {
    foreach inst $new_insts {
        set sx 0
        set sy 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && ([$neighbour isPlaced] || $round > 0)} {
                    lassign [$neighbour getLocation] x y
                    incr sx $x
                    incr sy $y
                    incr count
                }
            }
        }
        if {$count} {
            $inst setLocation [expr {$sx / $count}] [expr {$sy / $count}]
            $inst setPlacementStatus PLACED
        }
    }
}
global_connect

# Only the new cells move: every other cell is held firm while the
# detailed placer legalizes them into the space that the fill gave up.
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement

# The copied gates come as synthesis mapped them, without the flow's sizing,
# so the resizer repairs setup through them. Every other cell, and every net
# that no new cell touches, is marked do-not-touch, so only new cells change
# and the buffers it adds are new cells too.
set_dont_use $::env(DONT_USE_CELLS)
set new_names [dict create]
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
foreach inst $held {
    $inst setDoNotTouch 1
}
set touchable {}
foreach net [$block getNets] {
    set free 0
    foreach iterm [$net getITerms] {
        if {[dict exists $new_names [[$iterm getInst] getName]]} {
            set free 1
            break
        }
    }
    if {$free} {
        lappend touchable $net
    } else {
        $net setDoNotTouch 1
    }
}
set before_repair [dict create]
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] 1
}
estimate_parasitics -placement
puts "$eco: before repair, setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
# The resizer stops with RSZ-3006 when one of its moves would put a buffer
# before a held cell's pin; the moves made until then stand, and the placement
# that follows legalizes them.
if {[catch {repair_timing -setup -setup_margin $::env(NLC_ECO_SETUP_MARGIN) -verbose} message]} {
    if {![string match *RSZ-3006* $message]} {
        fail "the resizer's setup repair stopped: $message"
    }
    puts "$eco: the resizer's setup repair stopped at a held pin: $message"
}
foreach inst [$block getInsts] {
    if {![dict exists $before_repair [$inst getName]]} {
        lappend new_insts $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
estimate_parasitics -placement
puts "$eco: after repair, setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, [llength $new_insts] new cells"
check_placement
foreach inst $new_insts {
    lappend changes "added\t[$inst getName]\t[[$inst getMaster] getName]"
}
set file [open $::env(NLC_ECO_CHANGES) w]
puts $file [join $changes \n]
close $file
write_db $::env(RESULTS_DIR)/5_5_${eco}_placed.odb
if {[info exists ::env(NLC_ECO_PLACE_ONLY)]} {
    puts "$eco: stopped after placement"
    exit
}

# Nets whose pins changed lose their wires and are routed again.
set rerouted 0
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set touched_nets [[$iterm getNet] getName] [$iterm getNet]
        }
    }
}
dict for {name net} $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${eco}_congestion.rpt
puts "$eco: $rerouted nets to route"
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "$eco: $unrouted nets without wires before detailed routing"

source $::env(NLC_ROOT)/flow/lib/eco_stage_route.tcl

# The first round routes the changed nets. The
# router's checker then runs on the result in a session of its own
# (flow/lib/eco_stage_check.tcl).
file delete $::env(RESULTS_DIR)/${eco}_obstructions.txt
set routed [route_round "round 1" $::env(REPORTS_DIR)/${eco}_route_drc.rpt]
set file [open $::env(RESULTS_DIR)/${eco}_routed_nets.txt w]
puts $file [join $routed \n]
close $file
write_db $::env(RESULTS_DIR)/5_5_${eco}_routed.odb
puts "$eco: round 1 written, [llength $routed] nets routed"
