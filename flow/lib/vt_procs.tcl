# Procedures of the threshold-voltage swap sessions

proc fail {message} {
    puts "$::vt_tool: FAIL, $message"
    exit 1
}

proc require_env {names} {
    foreach name $names {
        if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
            fail "$name is not set"
        }
    }
}

proc require_files {paths} {
    foreach path $paths {
        if {![file exists $path]} {
            fail "missing $path"
        }
    }
}

proc env_number {name} {
    require_env $name
    if {![string is double -strict $::env($name)]} {
        fail "$name is '$::env($name)', not a number"
    }
    return [expr {double($::env($name))}]
}

# Liberty
# Each kind of library (AO, INVBUF, OA, SEQ, SIMPLE) may come once per flavor
# and corner. The kit holds two SIMPLE_RVT_FF files with the same cells, and
# with both read the order would decide which one times them.
proc read_libraries {paths corner} {
    set kinds {}
    foreach path $paths {
        set tail [file tail $path]
        if {[regexp {^asap7sc7p5t_([A-Z]+)_([A-Z]+)_([A-Z]+)_} $tail -> kind flavor lib_corner]} {
            if {$lib_corner ne $corner} {
                fail "$tail is not a $corner library"
            }
            if {[dict exists $kinds $kind,$flavor]} {
                fail "$tail and [dict get $kinds $kind,$flavor] hold the same cells"
            }
            dict set kinds $kind,$flavor $tail
        }
        read_liberty $path
    }
    if {[dict size $kinds] != 15} {
        fail "NLC_LIBS gives [dict size $kinds] standard-cell libraries at $corner, expected 15"
    }
}

# In shift mode the clock gates are held open by their SE pin, and the
# condition on the gate's CLK to GCLK fall arc then leaves the gated registers
# without a clock edge. Sign-off reads the sequential libraries without that
# condition, so the timing sessions read copies in the work folder that leave
# it out. Each other line stays as it is.
proc timing_libraries {paths folder} {
    file mkdir $folder
    set read {}
    foreach path $paths {
        if {![string match *_SEQ_* [file tail $path]]} {
            lappend read $path
            continue
        }
        set copy $folder/[file rootname [file tail $path]][expr {[string match *.gz $path] ? "" : [file extension $path]}]
        set handle [open $path rb]
        if {[string match *.gz $path]} {
            zlib push gunzip $handle
        }
        set lines [split [read $handle] \n]
        close $handle
        set cleared 0
        set gates 0
        set previous ""
        set index 0
        foreach line $lines {
            if {[regexp {^\s*cell\s*\(\s*"?ICG} $line]} {
                incr gates
            }
            if {[regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)";\s*$} $line] &&
                [regexp {^\s*timing_type\s*:\s*combinational_fall\s*;} $previous]} {
                lset lines $index ""
                incr cleared
            }
            if {[string trim $line] ne ""} {
                set previous $line
            }
            incr index
        }
        if {!$gates || $cleared != $gates} {
            fail "[file tail $path]: $cleared gate fall arcs cleared for $gates clock gates"
        }
        set handle [open $copy w]
        puts -nonewline $handle [join $lines \n]
        close $handle
        lappend read $copy
    }
    return $read
}

# Leakage of each cell in pW. The ASAP7 libraries give no cell_leakage_power,
# only a leakage_power group for each input state, so a cell's figure is the
# mean of its states on VDD. A cell_leakage_power, where given (the SRAM),
# is taken as it stands.
proc liberty_leakage {paths} {
    set given {}
    set states {}
    foreach path $paths {
        set handle [open $path rb]
        if {[string match *.gz $path]} {
            zlib push gunzip $handle
        }
        fconfigure $handle -translation auto
        set scale ""
        set cell ""
        set in_group 0
        while {[gets $handle line] >= 0} {
            if {[regexp {^\s*leakage_power_unit\s*:\s*"?1([pnum]?)W"?\s*;} $line -> prefix]} {
                set scale [dict get {p 1.0 n 1e3 u 1e6 m 1e9 {} 1e12} $prefix]
            } elseif {[regexp {^\s*cell\s*\(\s*"?([\w]+)"?\s*\)} $line -> cell]} {
                continue
            } elseif {$cell eq ""} {
                continue
            } elseif {[regexp {^\s*cell_leakage_power\s*:\s*([-0-9.eE+]+)} $line -> value]} {
                dict set given $cell [expr {$value * $scale}]
            } elseif {[regexp {^\s*leakage_power\s*\(\s*\)} $line]} {
                set in_group 1
                set value ""
                set pg ""
            } elseif {$in_group} {
                regexp {^\s*value\s*:\s*"?([-0-9.eE+]+)} $line -> value
                regexp {^\s*related_pg_pin\s*:\s*"?(\w+)} $line -> pg
                if {[string first "\}" $line] >= 0} {
                    set in_group 0
                    if {$value eq ""} {
                        close $handle
                        fail "cannot read a leakage_power group of $cell in [file tail $path]"
                    }
                    if {$pg ne "VSS"} {
                        dict lappend states $cell [expr {$value * $scale}]
                    }
                }
            }
        }
        close $handle
        if {$scale eq ""} {
            fail "no leakage_power_unit in [file tail $path]"
        }
    }
    set table $given
    dict for {cell values} $states {
        if {![dict exists $table $cell]} {
            dict set table $cell [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
    }
    return $table
}

# Synchronizers
# Every flop of each nlc_sync and nlc_reset_sync instance keeps its flavor.
# The RTL gives the instance paths from the top and the registers that each
# module writes, and the netlist must hold flops under every such path.
proc rtl_synchronizers {rtl_dir top} {
    set modules {}
    foreach path [lsort [glob -nocomplain -directory $rtl_dir *.sv]] {
        set handle [open $path]
        set text [read $handle]
        close $handle
        regsub -all {//[^\n]*} $text {} text
        regsub -all {/\*.*?\*/} $text {} text
        while {[regexp -indices {\mmodule\s+(\w+)} $text -> name_at]} {
            set name [string range $text {*}$name_at]
            set end [string first endmodule $text [lindex $name_at 1]]
            if {$end < 0} {
                fail "module $name in [file tail $path] has no endmodule"
            }
            dict set modules $name [string range $text [lindex $name_at 1]+1 $end-1]
            set text [string range $text $end+9 end]
        }
    }
    if {![dict exists $modules $top]} {
        fail "no module $top in $rtl_dir"
    }
    set found {}
    set queue [list $top ""]
    while {[llength $queue]} {
        set queue [lassign $queue module prefix]
        set body [dict get $modules $module]
        foreach {-> child instance} [regexp -all -inline {\m(nlc_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(} $body] {
            if {![dict exists $modules $child]} {
                fail "$module instantiates $child, which is in no file of $rtl_dir"
            }
            set path $prefix$instance
            if {$child in {nlc_sync nlc_reset_sync}} {
                set registers [lsort -unique [regexp -all -inline -- {\m\w+(?=\s*<=)} [dict get $modules $child]]]
                lappend found $path $child $registers
            } else {
                lappend queue $child $path.
            }
        }
    }
    return $found
}

proc synchronizer_flops {rtl_dir top block} {
    set flops {}
    set instances [rtl_synchronizers $rtl_dir $top]
    if {![llength $instances]} {
        fail "no nlc_sync or nlc_reset_sync instance under $top in $rtl_dir"
    }
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach {path module registers} $instances {
            foreach register $registers {
                set prefix $path.$register
                if {[string equal -length [string length $prefix] $prefix $name] &&
                    [string index $name [string length $prefix]] in {[ $}} {
                    if {![is_sequential [[$inst getMaster] getName]]} {
                        fail "$name of $module $path is a [[$inst getMaster] getName], not a flop"
                    }
                    dict lappend flops $path [$inst getName]
                }
            }
        }
    }
    foreach {path module registers} $instances {
        if {![dict exists $flops $path]} {
            fail "no flop of $module $path ([join $registers {, }]) in the netlist"
        }
        set count [llength [dict get $flops $path]]
        if {($module eq "nlc_reset_sync" && $count != 3) || ($module eq "nlc_sync" && ($count < 2 || $count % 2))} {
            fail "$module $path has $count flops in the netlist"
        }
    }
    return $flops
}

# A flop that takes a two-flop synchronizer's output through nothing but
# buffers and inverters lengthens its resolution chain, so it keeps its
# flavor too (ECO 1's late request and acknowledge flops).
proc synchronizer_followers {block sync_flops} {
    set followers {}
    dict for {path names} $sync_flops {
        set kept [dict create]
        foreach name $names {
            dict set kept $name 1
        }
        foreach name $names {
            set inst [$block findInst $name]
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
            for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
                set next {}
                foreach net $nets {
                    foreach iterm [$net getITerms] {
                        if {![$iterm isInputSignal]} {
                            continue
                        }
                        set load [$iterm getInst]
                        set master [[$load getMaster] getName]
                        set pin [[$iterm getMTerm] getName]
                        if {[is_sequential $master] && $pin eq "D" && ![dict exists $kept [$load getName]]} {
                            dict set followers [$load getName] $path
                        } elseif {[regexp {^(BUF|INV|HB)} $master] && [$load getFirstOutput] ne "NULL"} {
                            lappend next [[$load getFirstOutput] getNet]
                        }
                    }
                }
                set nets $next
            }
        }
    }
    return $followers
}

proc is_sequential {master} {
    return [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]
}

# Swap lists
# One swap a line after the header: instance, old master, new master, then
# any further columns.
proc read_swaps {path} {
    set swaps {}
    set handle [open $path]
    set header [gets $handle]
    if {[lrange [split $header \t] 0 2] ne {instance old_master new_master}} {
        close $handle
        fail "[file tail $path] does not begin with the swap list's header"
    }
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] < 3 || [llength [lsearch -all -exact $fields ""]]} {
            close $handle
            fail "cannot read '$line' in [file tail $path]"
        }
        lappend swaps [lrange $fields 0 2]
    }
    close $handle
    return $swaps
}

proc apply_swaps {block swaps} {
    set db [ord::get_db]
    foreach swap $swaps {
        lassign $swap name old new
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
            fail "$name is not a $old in the database"
        }
        set master [$db findMaster $new]
        if {$master eq "NULL"} {
            fail "no master $new for $name"
        }
        $inst swapMaster $master
    }
}

# Timing
# Both sessions read the mode as sign-off does: parasitics before the SDC,
# because the port budgets take their reference register from the clock
# arrivals, then propagated clocks, on-chip variation, recovery, removal and
# clock-gating checks.
proc read_mode {sdc} {
    unset -nocomplain ::env(NLC_SCAN_FREE)
    set ::clock_tree_built 1
    source $sdc
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

proc unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        fail "cannot read report_parasitic_annotation"
    }
    return $count
}

proc ps {value} {
    if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
        return 1e9
    }
    return $value
}

proc worst_slack {side} {
    return [ps [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}

# Endpoints under a slack, with the pins of each one's worst path. The pins
# are read out before any other query, which could leave the paths stale.
proc endpoints_under {side limit} {
    set found {}
    foreach path_end [find_timing_paths -path_delay $side -slack_max $limit -group_path_count 1000000 \
                          -endpoint_path_count 1 -sort_by_slack] {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        if {[dict exists $found $endpoint]} {
            continue
        }
        set pins [lmap point [get_property $path_end points] { get_property $point pin }]
        dict set found $endpoint [list [ps [get_property $path_end slack]] $pins]
    }
    return $found
}

# Worst slack over every pin of an instance
proc instance_slack {pins side} {
    set worst 1e9
    foreach pin $pins {
        set slack [ps [get_property $pin slack_$side]]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc instance_pins {sta_inst} {
    set pins {}
    set iterator [$sta_inst pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {![$pin is_pwr_gnd]} {
            lappend pins $pin
        }
    }
    $iterator finish
    return $pins
}

# Swapped cells that can move an endpoint's slack: those on its worst path,
# those loading a net of the path, and swapped flops on the leaf clock nets
# of the path's first and last register, whose clock pin load moves the
# clock arrival.
proc path_suspects {endpoint pins swapped} {
    set on_path {}
    set beside {}
    set nets {}
    foreach pin $pins {
        if {[$pin is_top_level_port]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set name [[$iterm getInst] getName]
        if {[dict exists $swapped $name] && $name ni $on_path} {
            lappend on_path $name
        }
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    set registers {}
    if {[llength $pins] && ![[lindex $pins 0] is_top_level_port]} {
        lappend registers [[sta::sta_to_db_pin [lindex $pins 0]] getInst]
    }
    set end_pin [lindex $pins end]
    if {[llength $pins] && ![$end_pin is_top_level_port]} {
        lappend registers [[sta::sta_to_db_pin $end_pin] getInst]
    }
    foreach inst $registers {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                lappend nets $net
            }
        }
    }
    foreach net [lsort -unique $nets] {
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {[$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} {
                if {[dict exists $swapped $name] && $name ni $on_path && $name ni $beside} {
                    lappend beside $name
                }
            }
        }
    }
    return [list $on_path $beside]
}

# Pins over their slew or capacitance limit
proc limit_violators {} {
    set found {}
    foreach kind {max_slew max_capacitance} {
        sta::redirect_string_begin
        report_check_types -$kind -violators -no_line_splits -digits 4
        set text [sta::redirect_string_end]
        foreach line [split $text \n] {
            set line [string trim $line]
            if {$line eq "" || [regexp {^(max slew|max capacitance|Pin\s+Limit|-+$)} $line]} {
                continue
            }
            if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
                fail "cannot read '$line' of report_check_types -$kind"
            }
            dict set found $pin $kind
        }
    }
    return $found
}

# Swapped cells that drive, or load, the net of a pin over its limit
proc limit_suspects {pin_name swapped} {
    set suspects {}
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    }
    if {$pin eq ""} {
        set pin [get_ports -quiet $pin_name]
    }
    if {$pin eq ""} {
        fail "cannot find pin $pin_name of report_check_types"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return {}
    }
    set db_net [sta::sta_to_db_net $net]
    set drivers {}
    foreach iterm [$db_net getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $swapped $name]} {
            lappend suspects $name
        }
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    # a slow input slew passes through the driver
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal] && [dict exists $swapped [[$other getInst] getName]]} {
                    lappend suspects [[$other getInst] getName]
                }
            }
        }
    }
    return [lsort -unique $suspects]
}

# Reverts
# ::swapped holds each swap in force (instance: old master, new master,
# leakage saved in pW, estimated delay added in ps). A revert puts the old
# master back and notes the reason in ::reverted.
proc revert {name reason} {
    lassign [dict get $::swapped $name] old
    set inst [[ord::get_db_block] findInst $name]
    $inst swapMaster [[ord::get_db] findMaster $old]
    dict unset ::swapped $name
    dict set ::reverted $name $reason
}

proc still_swapped {names} {
    set kept {}
    foreach name $names {
        if {[dict exists $::swapped $name]} {
            lappend kept $name
        }
    }
    return $kept
}

# The slack an endpoint must keep. In setup one that started at or above the
# floor keeps the floor, and one below it loses nothing. In hold every
# endpoint keeps the starting worst slack, and one that started at or above
# the floor also keeps the floor.
proc endpoint_floor {side start floor start_wns} {
    if {$side eq "max"} {
        return [expr {min($start, $floor)}]
    }
    if {$start >= $floor} {
        return [expr {max($floor, $start_wns)}]
    }
    return $start_wns
}

# Reverts swaps until every endpoint keeps its floor. On a setup path the
# swaps that saved least for the delay they added go first, until their
# estimated delay covers the miss; after ten rounds, and for hold, every
# suspect goes. Returns the number of reverts.
proc settle {side start floor start_wns label} {
    set count 0
    for {set round 1} {$round <= 20} {incr round} {
        set limit [expr {$side eq "max" ? $floor : max($floor, $start_wns)}]
        set misses {}
        dict for {endpoint entry} [endpoints_under $side $limit] {
            lassign $entry slack pins
            set before [expr {[dict exists $start $endpoint] ? [lindex [dict get $start $endpoint] 0] : 1e9}]
            set keep [endpoint_floor $side $before $floor $start_wns]
            if {$slack < $keep - 0.0005} {
                lappend misses [list $endpoint $slack $keep $pins]
            }
        }
        if {![llength $misses]} {
            return $count
        }
        puts [format "%s: %s round %d, %d endpoints under their floor, worst %s at %.2f ps" $::vt_tool $label $round \
            [llength $misses] [lindex $misses 0 0] [lindex $misses 0 1]]
        set stuck {}
        set reverts_before $count
        foreach miss $misses {
            lassign $miss endpoint slack keep pins
            lassign [path_suspects $endpoint $pins $::swapped] on_path beside
            set on_path [still_swapped $on_path]
            set beside [still_swapped $beside]
            if {$side eq "min" && $round <= 3} {
                # A slower data cell adds hold slack, but the capture flop's own
                # check, the clock pins and the slew at the flop's input can take
                # it away.
                set chosen [lrange $on_path end-1 end]
                lappend chosen {*}$beside
            } elseif {$side eq "min"} {
                set chosen [concat $on_path $beside]
            } elseif {$round <= 10 && [llength $on_path]} {
                set ranked [lsort -real -index 1 [lmap name $on_path {
                    lassign [dict get $::swapped $name] old new saving added
                    list $name [expr {$saving / max($added, 0.1)}] $added
                }]]
                set chosen {}
                set covered 0.0
                foreach entry $ranked {
                    lappend chosen [lindex $entry 0]
                    set covered [expr {$covered + [lindex $entry 2]}]
                    if {$covered >= $keep - $slack + 0.5} {
                        break
                    }
                }
            } else {
                set chosen [concat $on_path $beside]
            }
            if {![llength $chosen]} {
                lappend stuck $miss
                continue
            }
            foreach name $chosen {
                revert $name "$label at $endpoint"
                incr count
            }
        }
        # A miss may be gone with the reverts for those before it, so only a
        # round without any revert goes to the last resort: every swapped cell
        # ahead of the endpoint.
        if {$count > $reverts_before} {
            continue
        }
        foreach miss $stuck {
            lassign $miss endpoint slack keep pins
            foreach cell [get_fanin -to [lindex $pins end] -only_cells -flat] {
                set inst [sta::sta_to_db_inst $cell]
                if {$inst eq "NULL"} {
                    continue
                }
                set name [$inst getName]
                if {[dict exists $::swapped $name]} {
                    revert $name "$label at $endpoint"
                    incr count
                }
            }
        }
        if {$count == $reverts_before} {
            lassign [lindex $stuck 0] endpoint slack keep pins
            report_checks -path_delay $side -through [lindex $pins end] -format full_clock_expanded -fields {slew cap} -digits 2
            fail [format "%s: %s at %.2f ps, under its %.2f ps, and no swapped cell ahead of it" $label $endpoint $slack $keep]
        }
    }
    fail "$label: endpoints still under their floor after 20 rounds of reverts"
}

# Reverts swaps until no pin is over a slew or capacitance limit that was
# within it before the swaps
proc settle_limits {start label} {
    set count 0
    for {set round 1} {$round <= 10} {incr round} {
        set new {}
        dict for {pin kind} [limit_violators] {
            if {![dict exists $start $pin]} {
                dict set new $pin $kind
            }
        }
        if {![dict size $new]} {
            return $count
        }
        set found 0
        dict for {pin kind} $new {
            foreach name [limit_suspects $pin $::swapped] {
                revert $name "$label $kind at $pin"
                incr count
                incr found
            }
        }
        if {!$found} {
            fail "$label: [join [dict keys $new] {, }] over the limit with no swapped cell on the net or ahead of it"
        }
    }
    fail "$label: pins still over their slew or capacitance limit after 10 rounds of reverts"
}
