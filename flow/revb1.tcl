source [file join [file dirname [info script]] setup.tcl]
set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]
set eco_step $::env(ECO_STEP)
set scan_step procs
source [file join [file dirname [info script]] scan.tcl]

set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]

proc plain_name {inst} {
    return [regsub -all {\\} [$inst getName] {}]
}

# a pattern of the patch file takes its brackets as written
proc literal_pattern {pattern} {
    return [string map {[ \\[ ] \\]} $pattern]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched_nets [$net getName] 1 }
}

# the spares' tie nets are kept from repairs, and stay so
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "revb1: [$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    touch $old
    if {$old ne "NULL"} {
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
    touch $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        lappend nets [[$iterm getNet] getName]
    }
    return [lsort $nets]
}

if {$eco_step eq "patch"} {
    set touched_nets [dict create]
    set base_cells [dict create]
    set names {}
    foreach inst [$block getInsts] {
        dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        lappend names [plain_name $inst]
    }
    set by_name [dict create]
    foreach inst [$block getInsts] name $names { dict set by_name $name $inst }
    global_route -start_incremental

    proc find_instance {pattern} {
        set found [lsearch -all -inline -glob $::names [literal_pattern $pattern]]
        if {[llength $found] != 1} { error "revb1: $pattern matches [llength $found] instances" }
        return [dict get $::by_name [lindex $found 0]]
    }

    # base nets of the patch, each found by its query
    proc resolve_anchor {kind arguments} {
        switch -- $kind {
            pin {
                lassign $arguments pattern pin
                set net [[[find_instance $pattern] findITerm $pin] getNet]
            }
            port {
                set bterm [$::block findBTerm [lindex $arguments 0]]
                if {$bterm eq "NULL"} { error "revb1: no port [lindex $arguments 0]" }
                set net [$bterm getNet]
                set loads [$net getITerms]
                if {[llength $loads] != 1 || ![string match input* [[[lindex $loads 0] getInst] getName]]} {
                    error "revb1: port [lindex $arguments 0] has no lone input buffer"
                }
                set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
            gate {
                set master [lindex $arguments 0]
                set wanted [lsort [lmap name [lrange $arguments 1 end] { [dict get $::anchors $name] getName }]]
                set found {}
                foreach iterm [[dict get $::anchors [lindex $arguments 1]] getITerms] {
                    set inst [$iterm getInst]
                    if {[string match ${master}_* [[$inst getMaster] getName]] && [input_nets $inst] eq $wanted} {
                        lappend found $inst
                    }
                }
                set found [lsort -unique $found]
                if {[llength $found] != 1} { error "revb1: [llength $found] cells $master of [lrange $arguments 1 end]" }
                set net [[driver_of_inst [lindex $found 0]] getNet]
            }
            group {
                lassign $arguments name pin
                regexp {^([A-Z]+)[0-9]+$} $pin -> letter
                set found {}
                foreach iterm [[dict get $::anchors $name] getITerms] {
                    if {[[$iterm getMTerm] getName] eq $pin} { lappend found [$iterm getInst] }
                }
                if {[llength $found] != 1} { error "revb1: $name enters [llength $found] cells at $pin" }
                set others {}
                foreach iterm [[lindex $found 0] getITerms] {
                    set other [[$iterm getMTerm] getName]
                    if {$other ne $pin && [regexp "^${letter}\[0-9\]+\$" $other]} { lappend others [[$iterm getNet] getName] }
                }
                set others [lsort -unique $others]
                if {[llength $others] != 1} { error "revb1: the group of $name at $pin holds nets $others" }
                set net [$::block findNet [lindex $others 0]]
            }
            input {
                lassign $arguments name pin
                set driver [driver_of [dict get $::anchors $name]]
                if {$driver eq "NULL"} { error "revb1: $name has no driver" }
                set net [[[$driver getInst] findITerm $pin] getNet]
            }
            default { error "revb1: unknown anchor kind $kind" }
        }
        if {$net eq "NULL"} { error "revb1: anchor $kind $arguments has no net" }
        return $net
    }

    proc driver_of_inst {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { return $iterm }
        }
        error "revb1: [$inst getName] drives nothing"
    }

    # the patch file
    set anchors [dict create]
    set gates {}
    set ends {}
    set patch [open $::env(ECO_PATCH)]
    while {[gets $patch line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        set fields [regexp -all -inline {\S+} $line]
        switch -- [lindex $fields 0] {
            anchor {
                set net [resolve_anchor [lindex $fields 2] [lrange $fields 3 end]]
                dict set anchors [lindex $fields 1] $net
                puts "revb1: anchor [lindex $fields 1] is [$net getName]"
            }
            gate - flop {
                set pins [dict create]
                foreach pair [lrange $fields 3 end] {
                    lassign [split $pair =] pin net
                    dict set pins $pin $net
                }
                lappend gates [dict create kind [lindex $fields 0] name [lindex $fields 1] type [lindex $fields 2] pins $pins]
            }
            end {
                lappend ends [lrange $fields 1 end]
            }
            default { error "revb1: unparsed patch line: $line" }
        }
    }
    close $patch

    # new nets of the patch
    set new_nets [dict create]
    proc patch_net {name} {
        if {[dict exists $::anchors $name]} { return [dict get $::anchors $name] }
        if {![dict exists $::new_nets $name]} {
            set net [odb::dbNet_create $::block eco_$name]
            if {$net eq "NULL"} { error "revb1: net eco_$name exists already" }
            dict set ::new_nets $name $net
        }
        return [dict get $::new_nets $name]
    }

    # free spares of each type: every input on a tie net of its group, and no output net
    set type_masters {NAND2 NAND2x NOR2 NOR2x INV INVx AOI21 AOI21x OAI21 OAI21x XOR2 XOR2x BUF BUFx SDFH SDFHx}
    proc free_spares {type} {
        set prefix [dict get $::type_masters $type]
        set free {}
        foreach inst [$::block getInsts] {
            if {![string match ${::spare_prefix}* [$inst getName]] || ![string match ${prefix}* [[$inst getMaster] getName]]} continue
            if {[dict exists $::bound [$inst getName]]} continue
            set tied 1
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                set pin [[$iterm getMTerm] getName]
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                if {[$iterm isOutputSignal]} {
                    if {$net ne "NULL"} { set tied 0 }
                } elseif {$pin ne "CLK" && ($net eq "NULL" || ![regexp "^${::spare_prefix}\[0-9\]+_(high|low)\$" [$net getName]])} {
                    set tied 0
                }
            }
            if {$tied} { lappend free $inst }
        }
        return $free
    }

    # where each patch cell should sit: the mean of the base pins and patch cells on its nets, over a few
    # rounds; a net of many pins counts its driver alone
    set end_cells [dict create]
    foreach end $ends {
        lassign $end pattern pin net
        dict lappend end_cells $net [find_instance $pattern]
    }
    proc patch_neighbours {gate} {
        set points {}
        dict for {pin name} [dict get $gate pins] {
            if {[dict exists $::anchors $name]} {
                set net [dict get $::anchors $name]
                set iterms [$net getITerms]
                if {[llength $iterms] > 16} { set iterms [list [driver_of $net]] }
                foreach iterm $iterms {
                    if {$iterm ne "NULL"} { lappend points [centre [$iterm getInst]] }
                }
            } else {
                if {[dict exists $::end_cells $name]} {
                    foreach inst [dict get $::end_cells $name] { lappend points [centre $inst] }
                }
                foreach other $::gates {
                    if {[dict get $other name] eq [dict get $gate name]} continue
                    if {$name in [dict values [dict get $other pins]] && [info exists ::position([dict get $other name])]} {
                        lappend points $::position([dict get $other name])
                    }
                }
            }
        }
        return $points
    }
    proc settle_positions {rounds} {
        for {set round 0} {$round < $rounds} {incr round} {
            foreach gate $::gates {
                set name [dict get $gate name]
                if {[dict exists $::bound_gates $name]} continue
                set points [patch_neighbours $gate]
                if {![llength $points]} continue
                set xs [lmap point $points { lindex $point 0 }]
                set ys [lmap point $points { lindex $point 1 }]
                set ::position($name) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
            }
        }
    }

    # each patch cell on the nearest free spare of its type, in the patch's order
    set bound [dict create]
    set bound_gates [dict create]
    settle_positions 40
    set used {}
    foreach gate $gates {
        set name [dict get $gate name]
        set type [expr {[dict get $gate kind] eq "flop" ? "SDFH" : [dict get $gate type]}]
        if {![info exists position($name)]} { error "revb1: $name joins no placed cell" }
        lassign $position($name) x y
        set best NULL
        set best_distance inf
        foreach inst [free_spares $type] {
            lassign [centre $inst] px py
            set distance [expr {hypot($px - $x, $py - $y)}]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best eq "NULL"} { error "revb1: no free spare $type for $name" }
        dict set bound [$best getName] $name
        dict set bound_gates $name $best
        lappend used [list $name [$best getName] [[$best getMaster] getName] [format %.2f [expr {$best_distance / 1000.0}]]]
        set position($name) [centre $best]
        settle_positions 10
    }

    # inputs leave their ties, outputs drive the patch's nets; a spare is kept from repairs, and stays so in use
    foreach gate $gates {
        set inst [dict get $bound_gates [dict get $gate name]]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        dict for {pin name} [dict get $gate pins] {
            connect $inst $pin [patch_net $name]
        }
        dict set spare_kept [$inst getName] $kept
    }
    foreach end $ends {
        lassign $end pattern pin name
        connect [find_instance $pattern] $pin [patch_net $name]
    }

    # a patch flip-flop moves from its spare leaf to the nearest leaf of the free tree that clocks the
    # instances named, and takes its scan enable there
    foreach gate $gates {
        if {[dict get $gate kind] ne "flop"} continue
        set inst [dict get $bound_gates [dict get $gate name]]
        lassign [centre $inst] x y
        set best NULL
        set best_distance inf
        foreach pattern [split [dict get $gate type] |] {
            foreach name [lsearch -all -inline -glob $names [literal_pattern $pattern]] {
                set sink [dict get $by_name $name]
                set leaf [[$sink findITerm CLK] getNet]
                if {[scan_is_gated $leaf]} { error "revb1: [$leaf getName] of $name is behind a clock gate" }
                lassign [centre $sink] px py
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$distance < $best_distance} {
                    set best $sink
                    set best_distance $distance
                }
            }
        }
        if {$best eq "NULL"} { error "revb1: [dict get $gate type] matches no clocked instance" }
        set leaf [[$best findITerm CLK] getNet]
        set old_leaf [[$inst findITerm CLK] getNet]
        connect $inst CLK $leaf
        connect $inst SE [[$best findITerm SE] getNet]
        puts "revb1: [$inst getName] moved from [$old_leaf getName] to [$leaf getName] ([scan_clock_source $leaf]) beside [$best getName]"
        lappend flop_leaves [list [$inst getName] [$old_leaf getName] [$leaf getName] [$best getName]]
    }

    # scan: a patch flip-flop follows the nearest flip-flop of its clock in the chains, never a synchronizer's
    # first stage and never at a chain's end, and every later position of that chain moves one on
    set chains {}
    set chain_clocks {}
    set base_chains [open $::env(ECO_BASE_CHAINS)]
    while {[gets $base_chains line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        lassign $line chain clock chain_position - name
        while {[llength $chains] <= $chain} { lappend chains {} }
        lset chains $chain [linsert [lindex $chains $chain] $chain_position $name]
        dict set chain_clocks $chain $clock
    }
    close $base_chains

    proc scan_hop {from to} {
        set iterm [$to findITerm SI]
        set net [$iterm getNet]
        while {[set driver [driver_of $net]] ne "NULL" && [$driver getInst] ne $from} {
            set inst [$driver getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { error "revb1: scan path into [$to getName] runs through [$inst getName]" }
            set iterm [$inst findITerm A]
            set net [$iterm getNet]
        }
        if {$driver eq "NULL"} { error "revb1: [$to getName] SI is not reached from [$from getName]" }
        return $iterm
    }

    set stitches {}
    foreach gate $gates {
        if {[dict get $gate kind] ne "flop"} continue
        [dict get $bound_gates [dict get $gate name]] setDoNotTouch 0
    }
    foreach gate $gates {
        if {[dict get $gate kind] ne "flop"} continue
        set inst [dict get $bound_gates [dict get $gate name]]
        set clock [scan_clock_source [[$inst findITerm CLK] getNet]]
        lassign [centre $inst] x y
        set best_distance inf
        set chain_index 0
        foreach chain $chains {
            if {[dict get $chain_clocks $chain_index] eq $clock} {
                for {set index 0} {$index < [llength $chain] - 1} {incr index} {
                    set name [lindex $chain $index]
                    if {[string match $::scan_sync_first $name]} continue
                    lassign [centre [dict get $by_name $name]] px py
                    set distance [expr {abs($px - $x) + abs($py - $y)}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best [list $chain_index $index [dict get $by_name $name]]
                    }
                }
            }
            incr chain_index
        }
        if {$best_distance == inf} { error "revb1: no chain of $clock" }
        lassign $best chain_index index anchor
        set chain [lindex $chains $chain_index]
        set next [dict get $by_name [lindex $chain [expr {$index + 1}]]]
        set hop [scan_hop $anchor $next]
        connect $inst SI [[$anchor findITerm QN] getNet]
        touch [$hop getNet]
        $hop disconnect
        $hop connect [[$inst findITerm QN] getNet]
        set name [plain_name $inst]
        lset chains $chain_index [linsert $chain [expr {$index + 1}] $name]
        lappend stitches "$name follows [lindex $chain $index] in chain $chain_index at position [expr {$index + 1}]"
        puts "revb1: [lindex $stitches end]"
    }
    set list [open $results/scan_chains.txt w]
    puts $list "# chain clock position inverted instance, written by flow/revb1.tcl from revision B's chains"
    puts $list "# inverted 1: the flip-flop holds the complement of the bit shifted in at scan_in, so its QN shows that bit"
    set chain_index 0
    foreach chain $chains {
        set chain_position 0
        foreach name $chain {
            puts $list "$chain_index [dict get $chain_clocks $chain_index] $chain_position [expr {$chain_position % 2}] $name"
            incr chain_position
        }
        incr chain_index
    }
    close $list

    foreach gate $gates {
        set inst [dict get $bound_gates [dict get $gate name]]
        $inst setDoNotTouch [dict get $spare_kept [$inst getName]]
    }

    # the spares used, with their distance from the mean of what they join
    set list [open $results/spares_used.txt w]
    puts $list "# patch cell, spare instance, master, distance in um from the mean of the pins it joins, written by flow/revb1.tcl"
    foreach item $used { puts $list [join $item " "] }
    foreach item $flop_leaves {
        lassign $item inst old new sibling
        puts $list "# clock of $inst: from $old to $new, beside $sibling"
    }
    foreach stitch $stitches { puts $list "# scan: $stitch" }
    close $list

    # a metal-only change: every base cell where it was, of the same master, and none added
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $base_cells $name]} {
            lappend changed "$name added"
        } elseif {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            lappend changed "$name [dict get $base_cells $name] -> [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
    }
    if {[llength $changed] || [llength [$block getInsts]] != [dict size $base_cells]} {
        error "revb1: the cells changed: [lrange $changed 0 9]"
    }

    # every net whose pins changed is routed again
    set rerouted 0
    set list [open $results/nets_touched.txt w]
    puts $list "# nets whose pins the patch changed, routed again, written by flow/revb1.tcl"
    foreach name [lsort [dict keys $touched_nets]] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} { error "revb1: touched net $name is not a signal" }
        puts $list $name
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    close $list
    global_route -end_incremental -congestion_report_file $reports/revb1_congestion.rpt
    puts "revb1: [llength $gates] spares used, [dict size $new_nets] new nets, [dict size $touched_nets] nets touched, $rerouted routed nets to route again"

    # a first look at the touched paths on the global routes
    estimate_parasitics -global_routing
    set patch_cells [lmap gate $gates { dict get $bound_gates [dict get $gate name] }]
    set patch_pins [get_pins -of_objects [get_cells [lmap inst $patch_cells { $inst getName }]] -filter "direction == output"]
    report_checks -path_delay max -corner slow -through $patch_pins -format full_clock_expanded > $reports/revb1_patch_setup.txt
    report_checks -path_delay min -corner fast -through $patch_pins -format full_clock_expanded > $reports/revb1_patch_hold.txt
    save_stage
}

if {$eco_step eq "route"} {
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $reports/revb1_route_drc.rpt
    save_stage
}

# the final reports as for a layout of the flow, but the scan hold report counts the spares put to use
if {$eco_step eq "final"} {
    set spares_used {}
    set list [open $::env(ECO_SPARES_USED)]
    while {[gets $list line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        lappend spares_used [lindex $line 1]
    }
    close $list
    proc scan_is_spare {inst} {
        return [expr {[string match ${::spare_prefix}* [$inst getName]] && [$inst getName] ni $::spares_used}]
    }

    check_placement -verbose
    check_power_grid -net VDD
    check_power_grid -net VSS

    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $results/granadilla.spef
    read_spef $results/granadilla.spef
    if {$extracted_port_budgets} {
        read_constraints
    }
    report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
        > $reports/final_setup.txt
    report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
        > $reports/final_hold.txt
    report_worst_slack -max > $reports/final_slack.txt
    report_worst_slack -min >> $reports/final_slack.txt
    report_tns >> $reports/final_slack.txt
    report_clock_skew >> $reports/final_slack.txt
    report_design_area >> $reports/final_slack.txt
    report_cell_usage >> $reports/final_slack.txt

    source [file join [file dirname [info script]] scan_hold.tcl]
    scan_hold_report $reports/scan_hold_final.txt 0.0

    write_verilog $results/granadilla_final.v
    save_stage
}
