# scan_step is swap (after the floorplan), stitch (after a first global placement) or order (after the clock tree)
set scan_block [ord::get_db_block]
set scan_db [ord::get_db]
set scan_clk_chains 16
set scan_leaf_fanout 48
set scan_branch_fanout 16
set scan_sync_first {*.first_stage*}

proc scan_net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return NULL }
    return [$iterm getNet]
}

proc scan_new_net {name} {
    set net [odb::dbNet_create $::scan_block $name]
    if {$net eq "NULL"} { error "scan: net $name exists already" }
    return $net
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_place {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

proc scan_signal_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lappend iterms $iterm
    }
    return $iterms
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# spare flip-flops, known by the prefix of their names, stay out of the chains
proc scan_is_spare {inst} {
    return [expr {$::spare_prefix ne "" && [string match ${::spare_prefix}* [$inst getName]]}]
}

proc scan_is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc scan_repeater_input {inst} {
    foreach iterm [scan_signal_iterms $inst] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return NULL
}

# The port behind a clock net, through buffers, inverters and clock gates, or with stop_at_gate the
# first clock gate on the way, which names the gate's branch of the tree.
proc scan_clock_walk {net stop_at_gate} {
    set key "$net $stop_at_gate"
    if {[info exists ::scan_clock_cache($key)]} { return $::scan_clock_cache($key) }
    set found ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set found [$bterm getName] }
    }
    if {$found eq ""} {
        set driver [scan_driver $net]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set found [expr {$stop_at_gate ? [$inst getName] : [scan_clock_walk [scan_net_of $inst CLK] 0]}]
            } elseif {[scan_is_repeater $inst]} {
                set found [scan_clock_walk [[scan_repeater_input $inst] getNet] $stop_at_gate]
            }
        }
    }
    set ::scan_clock_cache($key) $found
    return $found
}

proc scan_clock_source {net} {
    return [scan_clock_walk $net 0]
}

# whether a clock pin is reached through a clock gate
proc scan_is_gated {net} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
    if {[scan_is_repeater $inst]} { return [scan_is_gated [[scan_repeater_input $inst] getNet]] }
    return 0
}

# a chain starts and ends on a flip-flop of the free clock tree, since port timing counts from the tree's mean arrival;
# a chain with none trades its end for the nearest one in another chain of its clock
proc scan_free_ends {chains first_chain last_chain movable_name} {
    upvar $movable_name movable
    set moved 0
    for {set index $first_chain} {$index <= $last_chain} {incr index} {
        foreach end {0 end} {
            set chain [lindex $chains $index]
            if {$movable([lindex $chain $end])} continue
            set positions [lrange [lsearch -all $chain *] 1 end-1]
            if {$end eq "end"} { set positions [lreverse $positions] }
            set found ""
            foreach position $positions {
                if {$movable([lindex $chain $position])} {
                    set found [list $index $position]
                    break
                }
            }
            if {$found eq ""} {
                lassign [scan_centre [lindex $chain $end]] x y
                set best_distance inf
                for {set other $first_chain} {$other <= $last_chain} {incr other} {
                    if {$other == $index} continue
                    set donor [lindex $chains $other]
                    for {set position 1} {$position < [llength $donor] - 1} {incr position} {
                        set inst [lindex $donor $position]
                        if {!$movable($inst)} continue
                        lassign [scan_centre $inst] px py
                        set distance [expr {abs($px - $x) + abs($py - $y)}]
                        if {$distance < $best_distance} {
                            set best_distance $distance
                            set found [list $other $position]
                        }
                    }
                }
            }
            if {$found eq ""} { error "scan: no flip-flop on a free clock branch for an end of chain $index" }
            lassign $found source position
            set inst [lindex $chains $source $position]
            if {$source == $index || [lindex $chains $index $end] in $::scan_sync_members} {
                lset chains $source [lreplace [lindex $chains $source] $position $position]
                set chain [lindex $chains $index]
                lset chains $index [expr {$end eq "0" ? [linsert $chain 0 $inst] : [linsert $chain end $inst]}]
            } else {
                # from another chain it trades places with the end, so that lengths stay, unless the end is a synchronizer's
                lset chains $source $position [lindex $chains $index $end]
                lset chains $index $end $inst
            }
            incr moved
        }
    }
    return [list $chains $moved]
}

# flip-flops whose D pin a net reaches through buffers and inverters alone
proc scan_flops_ahead {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {[scan_is_repeater $inst]} {
            foreach output [scan_signal_iterms $inst] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_flops_ahead [$output getNet]]
                }
            }
        }
    }
    return $found
}

# a buffer tree from a net to its loads, built by splitting the loads at the median of their wider spread
proc scan_split {loads limit} {
    if {[llength $loads] <= $limit} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [scan_split [lrange $sorted 0 $half-1] $limit] [scan_split [lrange $sorted $half end] $limit]]
}

proc scan_buffer_tree {root loads} {
    set level 0
    set limit $::scan_leaf_fanout
    set master [$::scan_db findMaster BUFx4_ASAP7_75t_L]
    while {[llength $loads] > $limit} {
        set next {}
        set group 0
        foreach cluster [scan_split $loads $limit] {
            # buffer and net take different names, because netlist readers keep one namespace for both
            set name ${level}_$group
            set buffer [odb::dbInst_create $::scan_block $master scan_en_buffer_$name]
            set net [scan_new_net scan_en_net_$name]
            set xs [lmap load $cluster { lindex $load 1 }]
            set ys [lmap load $cluster { lindex $load 2 }]
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            scan_place $buffer $x $y
            [$buffer findITerm Y] connect $net
            foreach load $cluster {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $net
            }
            lappend next [list [$buffer findITerm A] $x $y]
            incr group
        }
        set loads $next
        set limit $::scan_branch_fanout
        set master [$::scan_db findMaster BUFx8_ASAP7_75t_L]
        incr level
    }
    foreach load $loads {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $root
    }
    return $level
}

# the loads behind a net's buffers and inverter pairs; the repeaters and their nets are removed
proc scan_unbuffer {net inverted loads_name} {
    upvar $loads_name loads
    set removed 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![scan_is_repeater $inst]} {
            if {$inverted} { error "scan: [$inst getName] sees scan_en inverted" }
            lappend loads $iterm
            continue
        }
        set flip [expr {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]] ? !$inverted : $inverted}]
        foreach output [scan_signal_iterms $inst] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set inner [$output getNet]
            incr removed [scan_unbuffer $inner $flip loads]
            foreach load [$inner getITerms] { $load disconnect }
            odb::dbNet_destroy $inner
        }
        odb::dbInst_destroy $inst
        incr removed
    }
    return $removed
}

proc scan_enable_net {} {
    set port [$::scan_block findBTerm scan_en]
    if {$port eq "NULL"} { error "scan: no scan_en port" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [scan_new_net scan_en]
        $port connect $net
    }
    return $net
}

proc scan_swap {} {
    set enable [scan_enable_net]
    set flops {}
    foreach inst [$::scan_block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master] && ![string match SDFH* $master]} {
            lappend flops $inst
        }
    }

    set inverter [$::scan_db findMaster INVx2_ASAP7_75t_L]
    set swapped 0
    set inverted 0
    foreach inst $flops {
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {![regexp {^DFFH(QN?)(x[1-4])_ASAP7_75t_(L|SL|R)$} $master -> output size flavour]} {
            error "scan: $name is a $master, which has no scan twin"
        }
        set twin [$::scan_db findMaster SDFH${size}_ASAP7_75t_$flavour]
        if {$twin eq "NULL"} { error "scan: no SDFH${size}_ASAP7_75t_$flavour in the libraries" }

        set connections {}
        foreach iterm [scan_signal_iterms $inst] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $::scan_block $twin $name]
        foreach {pin net} $connections {
            if {$pin eq "Q"} continue
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $enable

        # a flop with a true output keeps it through an inverter on QN, since SDFH has QN alone
        if {$output eq "Q" && [dict exists $connections Q]} {
            set inverted_net [scan_new_net ${name}_qn]
            [$scan_flop findITerm QN] connect $inverted_net
            set restore [odb::dbInst_create $::scan_block $inverter ${name}_q]
            [$restore findITerm A] connect $inverted_net
            [$restore findITerm Y] connect [dict get $connections Q]
            incr inverted
        }
        incr swapped
    }

    # clock gates open in shift through their test enable
    set gates 0
    foreach inst [$::scan_block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set test [$inst findITerm SE]
        if {[$test getNet] ne $enable} {
            $test disconnect
            $test connect $enable
        }
        incr gates
    }
    puts "scan: $swapped flip-flops swapped to SDFH ($inverted with an inverter for Q), $gates clock gates on scan_en"
}

# chains by location: equal-count columns and tiles, a nearest-neighbour path inside each tile, then exact cuts
proc scan_path {items} {
    if {![llength $items]} { return {} }
    set rest [lsort -integer -index 1 [lsort -integer -index 2 $items]]
    lassign [lrange [lindex $rest 0] 1 2] x y
    return [scan_path_from $rest $x $y]
}

proc scan_order {items columns rows} {
    set ordered {}
    set by_x [lsort -integer -index 1 $items]
    set count [llength $by_x]
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * $count / $columns}]
        set last [expr {($column + 1) * $count / $columns - 1}]
        set by_y [lsort -integer -index 2 [lrange $by_x $first $last]]
        if {$column % 2} { set by_y [lreverse $by_y] }
        set share [llength $by_y]
        for {set row 0} {$row < $rows} {incr row} {
            set tile [lrange $by_y [expr {$row * $share / $rows}] [expr {($row + 1) * $share / $rows - 1}]]
            lappend ordered {*}[scan_path $tile]
        }
    }
    return $ordered
}

# nearest-neighbour path from a point, over items whose x and y are at indices 1 and 2
proc scan_path_from {items x y} {
    set rest $items
    set ordered {}
    while {[llength $rest]} {
        set best 0
        set best_distance inf
        set index 0
        foreach item $rest {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        set item [lindex $rest $best]
        lappend ordered $item
        set rest [lreplace $rest $best $best]
        lassign [lrange $item 1 2] x y
    }
    return $ordered
}

proc scan_centroid {items} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# the clock gate whose branch holds a net, or the port for the free tree
proc scan_branch_of {net} {
    set branch [scan_clock_walk $net 1]
    if {$branch eq ""} { error "scan: clock net [$net getName] reaches no port and no clock gate" }
    return $branch
}

# Chains by clock tree: flip-flops of one leaf stay together, and the leaves of one clock gate's branch too,
# so that a hop from QN to SI crosses a leaf only where a chain moves on. Inside each group the order is
# by location, branches and leaves in a nearest-neighbour path from the lower left corner.
proc scan_tree_order {items} {
    set leaves [dict create]
    foreach item $items {
        set leaf [scan_net_of [lindex $item 0 0] CLK]
        dict lappend leaves $leaf $item
    }
    set branches [dict create]
    dict for {leaf members} $leaves {
        dict lappend branches [scan_branch_of $leaf] [list $members {*}[scan_centroid $members]]
    }
    set groups {}
    dict for {branch leaf_items} $branches {
        set all {}
        foreach leaf_item $leaf_items { lappend all {*}[lindex $leaf_item 0] }
        lappend groups [list $leaf_items {*}[scan_centroid $all]]
    }
    set ordered {}
    set x 0
    set y 0
    foreach group [scan_path_from $groups 0 0] {
        foreach leaf_item [scan_path_from [lindex $group 0] $x $y] {
            set flops [scan_path_from [lindex $leaf_item 0] $x $y]
            lappend ordered {*}$flops
            lassign [lrange [lindex $flops end] 1 2] x y
        }
    }
    return $ordered
}

# an item is one flip-flop or a synchronizer's two stages, which stay adjacent and in order
proc scan_cut {ordered lengths} {
    set chains {}
    set chain {}
    set index 0
    foreach item $ordered {
        if {$index < [llength $lengths] - 1 && [llength $chain] >= [lindex $lengths $index]} {
            lappend chains $chain
            set chain {}
            incr index
        }
        lappend chain {*}[lindex $item 0]
    }
    lappend chains $chain
    return $chains
}

proc scan_connect_chain {chain index} {
    set port_in [$::scan_block findBTerm "scan_in\[$index\]"]
    set port_out [$::scan_block findBTerm "scan_out\[$index\]"]
    if {$port_in eq "NULL" || $port_out eq "NULL"} { error "scan: no ports for chain $index" }
    set net [$port_in getNet]
    if {$net eq "NULL"} {
        set net [scan_new_net "scan_in_$index"]
        $port_in connect $net
    }

    # once placement has buffered the port, the chain starts behind its buffer
    if {[$net isDoNotTouch]} {
        set loads [lmap iterm [$net getITerms] { $iterm getInst }]
        if {[llength $loads] != 1 || ![scan_is_repeater [lindex $loads 0]]} {
            error "scan: scan_in\[$index\] has no single port buffer"
        }
        set net [scan_net_of [lindex $loads 0] Y]
    }
    foreach inst $chain {
        set test [$inst findITerm SI]
        $test disconnect
        $test connect $net
        set net [scan_net_of $inst QN]
        if {$net eq "NULL"} {
            set net [scan_new_net "[$inst getName]_qn"]
            [$inst findITerm QN] connect $net
        }
    }

    # the port keeps its synthesized buffer where there is one, and gets one where there is not
    set out_net [$port_out getNet]
    if {$out_net eq "NULL"} {
        set out_net [scan_new_net "scan_out_$index"]
        $port_out connect $out_net
    }
    set driver [scan_driver $out_net]
    set buffer NULL
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
    } else {
        if {$driver ne "NULL"} { $driver disconnect }
        set buffer [odb::dbInst_create $::scan_block [$::scan_db findMaster BUFx4_ASAP7_75t_L] scan_out_buffer_$index]
        [$buffer findITerm Y] connect $out_net
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    if {![$out_net isDoNotTouch]} {
        lassign [scan_centre [lindex $chain end]] x y
        scan_place $buffer $x $y
    }
}

proc scan_remove_idle_ties {} {
    set removed 0
    foreach inst [$::scan_block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set used 0
        foreach iterm [scan_signal_iterms $inst] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { set used 1 }
        }
        if {$used} continue
        foreach iterm [scan_signal_iterms $inst] {
            set net [$iterm getNet]
            $iterm disconnect
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
    return $removed
}

proc scan_stitch {chain_file order} {
    set flops {}
    foreach inst [$::scan_block getInsts] {
        set master [[$inst getMaster] getName]
        if {[scan_is_spare $inst]} {
            continue
        } elseif {[string match SDFH* $master]} {
            lappend flops $inst
        } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
            error "scan: [$inst getName] is a $master, not a scan flip-flop"
        }
    }

    # clock domain of every flip-flop
    array set domain {}
    foreach inst $flops {
        set clock [scan_clock_source [scan_net_of $inst CLK]]
        if {$clock ni {clk reg_clk}} { error "scan: [$inst getName] is clocked from '$clock'" }
        set domain($inst) $clock
    }

    # a synchronizer's first stage is followed at once by its second, so no chain ends on it or branches from it
    array set follower {}
    foreach inst $flops {
        if {![string match $::scan_sync_first [$inst getName]]} continue
        set next [lsort -unique [scan_flops_ahead [scan_net_of $inst QN]]]
        if {[llength $next] != 1 || $domain([lindex $next 0]) ne $domain($inst)} {
            error "scan: synchronizer stage [$inst getName] has no single second stage"
        }
        set follower($inst) [lindex $next 0]
    }
    set seconds {}
    foreach first [array names follower] { lappend seconds $follower($first) }
    set ::scan_sync_members [concat [array names follower] $seconds]

    set items [dict create clk {} reg_clk {}]
    foreach inst $flops {
        if {$inst in $seconds} continue
        set members [list $inst]
        if {[info exists follower($inst)]} { lappend members $follower($inst) }
        lassign [scan_centre $inst] x y
        dict lappend items $domain($inst) [list $members $x $y]
    }
    set core_count 0
    foreach item [dict get $items clk] { incr core_count [llength [lindex $item 0]] }
    set register_count 0
    foreach item [dict get $items reg_clk] { incr register_count [llength [lindex $item 0]] }

    set lengths {}
    for {set chain 0} {$chain < $::scan_clk_chains} {incr chain} {
        lappend lengths [expr {($chain + 1) * $core_count / $::scan_clk_chains - $chain * $core_count / $::scan_clk_chains}]
    }
    if {$order eq "tree"} {
        set chains [scan_cut [scan_tree_order [dict get $items clk]] $lengths]
        lappend chains {*}[scan_cut [scan_tree_order [dict get $items reg_clk]] [list $register_count]]
    } else {
        set chains [scan_cut [scan_order [dict get $items clk] 4 4] $lengths]
        lappend chains {*}[scan_cut [scan_order [dict get $items reg_clk] 1 1] [list $register_count]]
    }

    array set movable {}
    foreach inst $flops {
        set movable($inst) [expr {![scan_is_gated [scan_net_of $inst CLK]] && $inst ni $seconds \
                                  && ![info exists follower($inst)]}]
    }
    set last [expr {$::scan_clk_chains - 1}]
    lassign [scan_free_ends $chains 0 $last movable] chains moved
    lassign [scan_free_ends $chains [expr {$last + 1}] [expr {$last + 1}] movable] chains register_moved
    incr moved $register_moved

    set shortest [tcl::mathfunc::min {*}[lmap chain [lrange $chains 0 $last] { llength $chain }]]
    set longest [tcl::mathfunc::max {*}[lmap chain [lrange $chains 0 $last] { llength $chain }]]
    if {$longest > 1.01 * $shortest} { error "scan: clk chains run from $shortest to $longest flip-flops" }
    if {$register_count > $shortest} { error "scan: the reg_clk chain has $register_count flip-flops, over the $shortest of the shortest clk chain" }

    set index 0
    foreach chain $chains {
        scan_connect_chain $chain $index
        incr index
    }
    set ties [scan_remove_idle_ties]

    # scan_en reaches every SE pin through a tree of its own, built anew where placement has buffered it
    set levels 0
    set removed 0
    if {$order eq "location"} {
        set enable [scan_enable_net]
        set loads {}
        set removed [scan_unbuffer $enable 0 loads]
        set loads [lmap iterm $loads { list $iterm {*}[scan_centre [$iterm getInst]] }]
        set levels [scan_buffer_tree $enable $loads]
    }

    # every hop from QN to SI inverts, and the output buffer does not
    file mkdir [file dirname $chain_file]
    set list [open $chain_file w]
    puts $list "# chain clock position inverted instance"
    puts $list "# inverted 1: the flip-flop holds the complement of the bit shifted in at scan_in, so its QN shows that bit"
    set index 0
    foreach chain $chains {
        set clock [expr {$index < $::scan_clk_chains ? "clk" : "reg_clk"}]
        set position 0
        foreach inst $chain {
            set name [regsub -all {\\([][])} [$inst getName] {\1}]
            puts $list "$index $clock $position [expr {$position % 2}] $name"
            incr position
        }
        incr index
    }
    close $list

    set summary [lmap chain $chains { llength $chain }]
    puts "scan: chains by $order, lengths $summary, [array size follower] synchronizers kept in order, $moved chain ends moved to free clock branches, $ties idle tie cells removed, scan_en tree of $levels levels in place of $removed repeaters"
}

set chain_folder [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/flow"}]
switch -- $scan_step {
    swap { scan_swap }
    stitch { scan_stitch [file join $chain_folder scan_chains_placed.txt] location }
    order { scan_stitch [file join $chain_folder scan_chains.txt] tree }
    procs {}
    default { error "scan: scan_step is '$scan_step', not swap, stitch, order or procs" }
}
