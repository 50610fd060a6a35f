source [file join [file dirname [info script]] setup.tcl]
set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]
set eco_step $::env(ECO_STEP)
set scan_step procs
source [file join [file dirname [info script]] scan.tcl]

set filler_masters {}
foreach flavour $vt_flavours {
    foreach cell $filler_cells {
        lappend filler_masters ${cell}_ASAP7_75t_$flavour
    }
}
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]

# names as the database keeps them: brackets of a flattened name are escaped, a port's bus bit is not
proc eco_db_name {name} {
    return [regsub -all {([][])} $name {\\\1}]
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_touch {net} {
    if {$net ne "NULL"} { dict set ::touched_nets [$net getName] 1 }
}

proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    eco_touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    eco_touch $net
}

if {$eco_step eq "patch"} {
    set touched_nets [dict create]
    set base_insts [dict create]
    set base_status [dict create]
    foreach inst [$block getInsts] {
        dict set base_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        dict set base_status [$inst getName] [$inst getPlacementStatus]
    }
    global_route -start_incremental

    # base nets of the patch; a port's loads are taken behind its input buffer
    proc eco_base_net {name} {
        set net [$::block findNet [eco_db_name $name]]
        if {$net eq "NULL"} { set net [$::block findNet $name] }
        if {$net eq "NULL"} { error "eco: the base has no net $name" }
        if {[llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
            set buffer [[lindex [$net getITerms] 0] getInst]
            if {[string match input* [$buffer getName]]} {
                set net [[$buffer findITerm Y] getNet]
            }
        }
        return $net
    }

    proc eco_net {reference} {
        lassign [split $reference :] kind name
        set name [join [lrange [split $reference :] 1 end] :]
        if {$kind eq "base"} { return [eco_base_net $name] }
        if {![dict exists $::new_nets $name]} {
            set net [odb::dbNet_create $::block eco_net_[dict size $::new_nets]]
            dict set ::new_nets $name $net
        }
        return [dict get $::new_nets $name]
    }

    # cells and flip-flops of the patch, in the patch's order
    set new_nets [dict create]
    set new_insts {}
    set new_flops {}
    set flop_clocks [dict create]
    set ends {}
    set patch [open $::env(ECO_PATCH)]
    while {[gets $patch line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        set fields [split $line " "]
        switch -- [lindex $fields 0] {
            cell {
                lassign $fields - name master
                set inst [odb::dbInst_create $block [$db findMaster $master] eco_[eco_db_name $name]]
                if {$inst eq "NULL"} { error "eco: cell $name of $master not created" }
                foreach {pin reference} [lrange $fields 3 end] {
                    eco_connect $inst $pin [eco_net $reference]
                }
                lappend new_insts $inst
            }
            flop {
                lassign $fields - name master - data output q_net - clock
                if {![regexp {^DFFHQN(x[1-4])_ASAP7_75t_(L|SL|R)$} $master -> size flavour] || $output ne "QN"} {
                    error "eco: flip-flop $name is a $master with $output, which has no scan twin here"
                }
                set inst [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_$flavour] [eco_db_name $name]]
                eco_connect $inst D [eco_net $data]
                eco_connect $inst QN [eco_net $q_net]
                dict set flop_clocks $inst [eco_net $clock]
                lappend new_insts $inst
                lappend new_flops $inst
            }
            end {
                lassign $fields - name pin reference
                lappend ends [list $name $pin $reference]
            }
            default { error "eco: unparsed patch line: $line" }
        }
    }
    close $patch

    # end points move to their new drivers; what drove them alone goes
    set old_nets {}
    foreach end $ends {
        lassign $end name pin reference
        set inst [$block findInst [eco_db_name $name]]
        if {$inst eq "NULL"} { error "eco: the base has no instance $name" }
        lappend old_nets [[[$inst findITerm $pin] getNet] getName]
        eco_connect $inst $pin [eco_net $reference]
    }
    set removed {}
    while {[llength $old_nets]} {
        set net [$block findNet [lindex $old_nets 0]]
        set old_nets [lrange $old_nets 1 end]
        if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || [regexp {^(SDFH|DFF|ICG|fake|TAP)} [[$inst getMaster] getName]]} continue
        set unused 1
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {[$iterm isOutputSignal] && $other ne "NULL" && ([llength [$other getITerms]] > 1 || [llength [$other getBTerms]])} {
                set unused 0
            }
        }
        if {!$unused} continue
        set outputs {}
        foreach iterm [$inst getITerms] {
            set inner [$iterm getNet]
            if {$inner eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            $iterm disconnect
            if {[$iterm isInputSignal]} {
                eco_touch $inner
                lappend old_nets [$inner getName]
            } else {
                lappend outputs $inner
            }
        }
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        foreach output $outputs {
            dict unset touched_nets [$output getName]
            odb::dbNet_destroy $output
        }
    }
    set list [open $results/eco_removed.txt w]
    puts $list "# instance master: base cells that the change replaces, written by flow/eco.tcl"
    foreach item [lsort -index 0 $removed] { puts $list [join $item " "] }
    close $list

    # first places: each new cell at the mean of its neighbours, base pins fixed, over a few rounds
    array set position {}
    foreach inst $new_insts { set position($inst) {} }
    for {set round 0} {$round < 40} {incr round} {
        foreach inst $new_insts {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "CLK"} continue
                set others [$net getITerms]
                if {[llength $others] > 16} {
                    set driver [$net getFirstOutput]
                    set others [expr {$driver eq "NULL" ? {} : [list $driver]}]
                }
                foreach other $others {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    if {[info exists position($neighbour)]} {
                        if {$position($neighbour) eq ""} continue
                        lassign $position($neighbour) x y
                    } else {
                        lassign [eco_centre $neighbour] x y
                    }
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {[llength $xs]} {
                set position($inst) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
            }
        }
    }
    foreach inst $new_insts {
        if {$position($inst) eq ""} { error "eco: [$inst getName] has no placed neighbour" }
    }

    # a new flip-flop hangs on the leaf of its clock branch whose sink lies nearest, and takes its scan enable there
    proc eco_sinks {net} {
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                if {![info exists ::position($inst)]} { lappend sinks $inst }
            } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
                lappend sinks {*}[eco_sinks [[$inst findITerm Y] getNet]]
            }
        }
        return $sinks
    }
    proc eco_nearest {insts x y} {
        set best NULL
        set best_distance inf
        foreach inst $insts {
            lassign [eco_centre $inst] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        return $best
    }
    foreach inst $new_flops {
        lassign $position($inst) x y
        set root [dict get $flop_clocks $inst]
        set sibling [eco_nearest [eco_sinks $root] $x $y]
        if {$sibling eq "NULL"} { error "eco: clock net [$root getName] reaches no flip-flop" }
        eco_connect $inst CLK [[$sibling findITerm CLK] getNet]
        eco_connect $inst SE [[$sibling findITerm SE] getNet]
        puts "eco: [$inst getName] clocked beside [$sibling getName] on [[$sibling findITerm CLK] getNet] ([$root getName])"
    }

    # legal sites beside the first places, every base cell held where it stands; the base's fillers are
    # put back later wherever no new cell took their sites
    set base_fillers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![string match DECAP* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend base_fillers [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    remove_fillers
    foreach inst [$block getInsts] {
        if {[string match DECAP* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^(FILLER|DECAP)}]]
    if {$left} { error "eco: $left fillers or decaps left after remove_fillers" }
    foreach inst $new_insts {
        lassign $position($inst) x y
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
    }
    proc eco_hold_base {status} {
        foreach inst [$::block getInsts] {
            set name [$inst getName]
            if {[dict exists $::base_status $name] && [dict get $::base_status $name] eq "PLACED"} {
                $inst setPlacementStatus $status
            }
        }
    }
    eco_hold_base LOCKED
    detailed_placement
    eco_hold_base PLACED

    # scan: a new flip-flop follows the nearest flip-flop of its clock in the chains, never a synchronizer's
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

    proc eco_scan_hop {from to} {
        set net [[$to findITerm SI] getNet]
        set iterm [$to findITerm SI]
        while {[set driver [$net getFirstOutput]] ne "NULL" && [$driver getInst] ne $from} {
            set inst [$driver getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { error "eco: scan path into [$to getName] runs through [$inst getName]" }
            set iterm [$inst findITerm A]
            set net [$iterm getNet]
        }
        if {$driver eq "NULL"} { error "eco: [$to getName] SI is not reached from [$from getName]" }
        return $iterm
    }

    foreach inst $new_flops {
        set clock [scan_clock_source [[$inst findITerm CLK] getNet]]
        lassign [eco_centre $inst] x y
        set best_distance inf
        set chain_index 0
        foreach chain $chains {
            if {[dict get $chain_clocks $chain_index] eq $clock} {
                for {set index 0} {$index < [llength $chain] - 1} {incr index} {
                    set name [lindex $chain $index]
                    if {[string match $::scan_sync_first $name]} continue
                    set anchor [$block findInst [eco_db_name $name]]
                    if {$anchor eq "NULL"} { set anchor [$block findInst $name] }
                    lassign [eco_centre $anchor] px py
                    set distance [expr {abs($px - $x) + abs($py - $y)}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best [list $chain_index $index $anchor]
                    }
                }
            }
            incr chain_index
        }
        lassign $best chain_index index anchor
        set chain [lindex $chains $chain_index]
        set next_name [lindex $chain [expr {$index + 1}]]
        set next [$block findInst [eco_db_name $next_name]]
        if {$next eq "NULL"} { set next [$block findInst $next_name] }
        set hop [eco_scan_hop $anchor $next]
        set from_net [[$anchor findITerm QN] getNet]
        eco_connect $inst SI $from_net
        eco_touch [$hop getNet]
        $hop disconnect
        $hop connect [[$inst findITerm QN] getNet]
        set name [regsub -all {\\([][])} [$inst getName] {\1}]
        lset chains $chain_index [linsert $chain [expr {$index + 1}] $name]
        puts "eco: $name follows [lindex $chain $index] in chain $chain_index"
    }
    set list [open $results/scan_chains.txt w]
    puts $list "# chain clock position inverted instance, written by flow/eco.tcl from the base chains"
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
    puts "eco: [llength $new_insts] cells added ([llength $new_flops] flip-flops), [llength $removed] removed, chains [lmap chain $chains { llength $chain }]"
    write_db $results/eco_1_patch.odb

    # repair on the new logic alone: base cells and untouched base nets stay as they are
    foreach inst [$block getInsts] {
        if {[dict exists $base_insts [$inst getName]]} { $inst setDoNotTouch 1 }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [dict exists $touched_nets [$net getName]]} continue
        set keep 1
        foreach iterm [$net getITerms] {
            if {![dict exists $base_insts [[$iterm getInst] getName]]} { set keep 0 }
        }
        if {$keep} { $net setDoNotTouch 1 }
    }
    estimate_parasitics -placement
    report_worst_slack -max > $reports/eco_patch_slack.txt
    report_worst_slack -min >> $reports/eco_patch_slack.txt
    eco_hold_base LOCKED
    repair_design
    repair_timing -setup -skip_cell_moves -skip_placing_again -skip_last_gasp -copy_registers off \
        -skip_remap -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
    detailed_placement
    eco_hold_base PLACED
    foreach inst [$block getInsts] { if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 } }

    # the repair must have left every base cell as it was
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $base_insts $name]} continue
        if {[dict get $base_insts $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            lappend changed "$name [dict get $base_insts $name] -> [[$inst getMaster] getName] [$inst getLocation]"
        }
    }
    if {[llength $changed]} { error "eco: repair changed [llength $changed] base cells: [lrange $changed 0 9]" }
    foreach net [$block getNets] { if {[$net isDoNotTouch]} { $net setDoNotTouch 0 } }
    estimate_parasitics -placement
    report_worst_slack -max >> $reports/eco_patch_slack.txt
    report_worst_slack -min >> $reports/eco_patch_slack.txt
    write_db $results/eco_2_repair.odb

    # the base's fillers where their sites are still free, then new ones in the gaps
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $base_insts [$inst getName]]} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set restored 0
    foreach filler $base_fillers {
        lassign $filler name master x y orient
        set master [$db findMaster $master]
        set width [$master getWidth]
        set free 1
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                lassign $span low high
                if {$x < $high && $x + $width > $low} { set free 0 }
            }
        }
        if {!$free} continue
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    puts "eco: $restored of [llength $base_fillers] base fillers and decaps put back"
    filler_placement -prefix ECO_FILLER_ $filler_masters
    global_connect
    check_placement -verbose
    set added 0
    foreach inst [$block getInsts] {
        if {[dict exists $base_insts [$inst getName]] || [string match ECO_FILLER_* [$inst getName]]} continue
        incr added
        foreach iterm [$inst getITerms] { eco_touch [$iterm getNet] }
    }
    set rerouted 0
    dict for {name -} $touched_nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    set list [open $results/eco_added.txt w]
    puts $list "# instance master: cells that the ECO added, fillers aside, written by flow/eco.tcl"
    foreach inst [$block getInsts] {
        if {[dict exists $base_insts [$inst getName]] || [string match ECO_FILLER_* [$inst getName]]} continue
        puts $list "[$inst getName] [[$inst getMaster] getName]"
    }
    close $list
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
    puts "eco: $added cells added in all, $rerouted routed nets to route again"
    save_stage
}

if {$eco_step eq "route"} {
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $reports/eco_route_drc.rpt
    save_stage
}
