source [file join [file dirname [info script]] .. flow settings.tcl]
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
    source $::env(FLOW_GRADE_SETTINGS)
}

set database $::env(CHECK_DB)
read_db $database
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc pass {message} {
    puts "PASS $message"
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc box_in_microns {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# die and utilization
lassign [box_in_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_in_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die_w [expr {$die_x1 - $die_x0}]
set die_h [expr {$die_y1 - $die_y0}]
set keepout [list [expr {$die_x1 - $keepout_size}] [expr {$die_y1 - $keepout_size}] $die_x1 $die_y1]
set aspect [expr {$die_w / $die_h}]
if {$aspect < 1.55 || $aspect > 1.65} {
    fail "die $die_w x $die_h um has an aspect of [format %.3f $aspect], not 1.6"
} else {
    pass "die $die_w x $die_h um, aspect [format %.3f $aspect]"
}

set keepout_in_core [expr {(min($core_x1, [lindex $keepout 2]) - max($core_x0, [lindex $keepout 0])) \
    * (min($core_y1, [lindex $keepout 3]) - max($core_y0, [lindex $keepout 1]))}]
set free_core [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $keepout_in_core}]
set cell_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]] \
            || [string match DECAP* [$master getName]]} {
        continue
    }
    if {[$master isBlock]} {
        incr macro_count
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $free_core}]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fail "utilization [format %.1f $utilization]% of the core less the keep-out, target $target_utilization%"
} else {
    pass "utilization [format %.1f $utilization]% of the core less the keep-out"
}

# keep-out: no cell, pin or wire, and every metal obstructed
set intruders 0
foreach inst [$block getInsts] {
    if {[overlaps [box_in_microns [$inst getBBox]] $keepout]} {
        incr intruders
    }
}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[overlaps [box_in_microns $box] $keepout]} {
                incr intruders
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps [box_in_microns $box] $keepout]} {
                incr intruders
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set box [$wire getBBox]
        if {$box ne "NULL" && [overlaps [box_in_microns $box] $keepout]} {
            incr intruders
        }
    }
}
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lassign [box_in_microns $box] x0 y0 x1 y1
    if {$x0 <= [lindex $keepout 0] && $y0 <= [lindex $keepout 1] && $x1 >= $die_x1 && $y1 >= $die_y1} {
        lappend obstructed [[$box getTechLayer] getName]
    }
}
set open_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $obstructed} {
        lappend open_layers [$layer getName]
    }
}
if {$intruders > 0 || [llength $open_layers] > 0} {
    fail "keep-out holds $intruders shapes or cells, and is open on {$open_layers}"
} else {
    pass "keep-out clear and obstructed on every metal"
}

# pins: each lane in its quarter of the west edge, engines below the keep-out, the rest south
proc pin_box {name} {
    set term [[ord::get_db_block] findBTerm $name]
    set pins [$term getBPins]
    if {[llength $pins] == 0} {
        return {}
    }
    return [box_in_microns [$pins getBBox]]
}
set misplaced {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set box [pin_box $name]
    if {$box eq {}} {
        lappend misplaced "$name unplaced"
        continue
    }
    lassign $box x0 y0 x1 y1
    if {[regexp {^row([0-3])_} $name -> lane]} {
        set top [expr {$die_y1 - $lane * $lane_pin_span}]
        set ok [expr {$x0 <= $die_x0 + 0.5 && $y0 >= $top - $lane_pin_span && $y1 <= $top}]
    } elseif {[regexp {^engine([0-3])_} $name -> engine]} {
        set top [expr {$die_y1 - $keepout_size - $engine * $engine_pin_span}]
        set ok [expr {$x1 >= $die_x1 - 0.5 && $y0 >= $top - $engine_pin_span && $y1 <= $top}]
    } elseif {[regexp {^(clk|rst_n|reg_.*|scan_.*)$} $name]} {
        set ok [expr {$y0 <= $die_y0 + 0.5}]
    } else {
        set ok 0
    }
    if {!$ok} {
        lappend misplaced "$name at {$box}"
    }
}
if {[llength $misplaced] > 0} {
    fail "[llength $misplaced] pins off their edge: [lrange $misplaced 0 9]"
} else {
    pass "pins on their edges and in their lanes' and engines' spans"
}

# macros: all of them, upright, partition buffers clear below the keep-out, queues in columns of two
set wrong {}
set queue_columns_seen {}
if {$macro_count != $macros_expected} {
    lappend wrong "$macro_count macros"
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lassign [box_in_microns [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getOrient] ni {R0 MY}} {
        lappend wrong "[$inst getName] turned to [$inst getOrient]"
    }
    if {$master eq "fakeram7_64x256" && $y1 > $partition_top} {
        lappend wrong "[$inst getName] top at $y1 um"
    }
    if {$master eq "fakeram7_256x256"} {
        dict incr queue_columns_seen $x0
    }
}
set columns [llength $queue_columns]
if {[dict size $queue_columns_seen] != $columns || [lsort -unique [dict values $queue_columns_seen]] ne "2"} {
    lappend wrong "queues in columns {$queue_columns_seen}"
}
if {[llength $wrong] > 0} {
    fail "macros: $wrong"
} else {
    pass "$macro_count macros upright, queues in $columns columns of two, partition buffers at or below $partition_top um"
}

# routing layers: the flow's settings and every signal wire stay on M1 to M7
set top_signal [lindex [split $signal_layers -] end]
set top_clock [lindex [split $clock_layers -] end]
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getName] in {M8 M9 Pad}} {
            incr high_wires
            break
        }
    }
}
if {[string compare $top_signal M7] > 0 || [string compare $top_clock M7] > 0 || $high_wires > 0} {
    fail "routing layers: signals up to $top_signal, clocks up to $top_clock, $high_wires nets above M7"
} else {
    pass "signals and clocks on $signal_layers and $clock_layers, no signal wire above M7"
}

# scan chains, once stitched: from scan_in through scan flip-flops to scan_out, one clock each
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc clock_source {iterm} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach name {CLK A} {
            set candidate [$inst findITerm $name]
            if {$candidate ne "NULL"} {
                set next $candidate
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# the next scan input or scan_out port behind a net, through buffers and inverters
proc next_in_chain {net chain} {
    set frontier [list $net]
    for {set depth 0} {$depth < 12 && [llength $frontier] > 0} {incr depth} {
        set following {}
        foreach current $frontier {
            foreach term [$current getBTerms] {
                if {[$term getName] eq "scan_out\[$chain\]"} {
                    return [list port $term]
                }
            }
            foreach iterm [loads_of $current] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return [list flop $inst]
                }
                if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend following $output
                    }
                }
            }
        }
        set frontier $following
    }
    return {}
}

proc follow_chain {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set clocks {}
    for {set step 0} {$step < 100000} {incr step} {
        lassign [next_in_chain $net $chain] kind object
        if {$kind eq "port"} {
            return [list $flops [lsort -unique $clocks]]
        }
        if {$kind ne "flop"} {
            return [list -1 {}]
        }
        incr flops
        lappend clocks [clock_source [$object findITerm CLK]]
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            return [list -1 {}]
        }
    }
    return [list -1 {}]
}

if {[llength [$block findBTerm "scan_in\[0\]"]] == 0 || [$block findBTerm "scan_in\[0\]"] eq "NULL"} {
    fail "no scan_in ports"
} else {
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    if {$scan_flops == 0} {
        puts "NOTE scan chains not yet stitched in $database, chains not judged"
    } else {
        set broken {}
        set core_lengths {}
        for {set chain 0} {$chain < 17} {incr chain} {
            lassign [follow_chain $chain] length clocks
            set expected [expr {$chain == 16 ? "reg_clk" : "clk"}]
            if {$length <= 0 || $clocks ne $expected} {
                lappend broken "chain $chain: $length flip-flops on {$clocks}"
            }
            if {$chain < 16} {
                lappend core_lengths $length
            } else {
                set register_length $length
            }
        }
        set longest [tcl::mathfunc::max {*}$core_lengths]
        set shortest [tcl::mathfunc::min {*}$core_lengths]
        if {$shortest > 0 && ($longest - $shortest) > 0.01 * $shortest} {
            lappend broken "chains 0 to 15 span $shortest to $longest"
        }
        if {[info exists register_length] && $register_length > $longest} {
            lappend broken "chain 16 holds $register_length, over $longest"
        }
        set chained [::tcl::mathop::+ {*}$core_lengths $register_length]
        if {$chained != $scan_flops} {
            lappend broken "$chained of $scan_flops scan flip-flops on chains"
        }
        if {[llength $broken] > 0} {
            fail "scan: $broken"
        } else {
            pass "17 chains, 0 to 15 of $shortest to $longest flip-flops, chain 16 of $register_length"
        }
    }
}

puts "$failures failed"
if {$failures > 0} {
    exit 1
}
