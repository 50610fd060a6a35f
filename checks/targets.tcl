source [file join [file dirname [info script]] .. flow setup.tcl]

read_spef $::env(CHECK_SPEF)
set block [ord::get_db_block]
set failures 0

proc result {verdict message} {
    puts "$verdict $message"
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc physical_only {master} {
    return [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]
}

# threshold mix
set standard 0
set slvt 0
set all_standard 0
set all_slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set is_slvt [string match *_SL [$master getName]]
    incr all_standard
    incr all_slvt $is_slvt
    if {![physical_only $master]} {
        incr standard
        incr slvt $is_slvt
    }
}
if {$standard == 0} {
    result FAIL "no standard cells in $::env(FLOW_IN)"
} else {
    set share [expr {100.0 * $slvt / $standard}]
    set all_share [expr {100.0 * $all_slvt / $all_standard}]
    set verdict [expr {$share <= 28.0 ? "PASS" : "FAIL"}]
    result $verdict "slvt_share [format %.2f $share]% ($slvt of $standard cells, fill, decap and tap left out; limit 28%)"
    puts "NOTE slvt_share_with_fill [format %.2f $all_share]% ($all_slvt of $all_standard cells)"
}

# utilization of the core less the keep-out
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set keepout_x0 [expr {[microns [$die xMax]] - $keepout_size}]
set keepout_y0 [expr {[microns [$die yMax]] - $keepout_size}]
set keepout_in_core [expr {max(0.0, $core_x1 - max($core_x0, $keepout_x0)) * max(0.0, $core_y1 - max($core_y0, $keepout_y0))}]
set free_core [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $keepout_in_core}]
set cell_area 0.0
set tap_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    if {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    }
    if {[$master isBlock]} {
        incr macro_count
    }
    set cell_area [expr {$cell_area + $area}]
}
set utilization [expr {100.0 * $cell_area / $free_core}]
set without_taps [expr {100.0 * ($cell_area - $tap_area) / $free_core}]
set verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance && $macro_count == 12 ? "PASS" : "FAIL"}]
result $verdict "utilization [format %.2f $utilization]% ([format %.0f $cell_area] um2 of cells, taps and $macro_count macros\
    over [format %.0f $free_core] um2; target $target_utilization% within $utilization_tolerance)"
puts "NOTE utilization_without_taps [format %.2f $without_taps]%"

# clock tree at the slow and fast corners: latency over the register clock pins, and skew
proc report_text {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

foreach {corner tag} {slow SS fast FF} {
    foreach clock {clk reg_clk} {
        set latency [report_text [list report_clock_latency -clock $clock -corner $corner -digits 2]]
        if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+) latency\n\s+([-\d.]+) skew} $latency -> earliest latest spread]} {
            result FAIL "$clock latency report at $tag unread"
            continue
        }
        if {$latest <= 0.0} {
            result FAIL "$clock has no clock tree latency at $tag, so the clock is not propagated"
            continue
        }
        puts "FIGURE ${clock}_insertion_ps $earliest to $latest at $tag (arrival spread $spread over register and macro clock pins)"
        foreach check {setup hold} {
            set skew_report [report_text [list report_clock_skew -$check -clock $clock -corner $corner -digits 2]]
            if {![regexp "(\[-\\d.\]+) $check skew" $skew_report -> skew]} {
                result FAIL "$clock $check skew report at $tag unread"
                continue
            }
            puts "FIGURE ${clock}_${check}_skew_ps $skew at $tag (largest $check skew between registers, uncertainty and CRPR included)"
        }
    }
}

# scan chains, traced from each scan_in port
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc passes_through {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc clock_root {iterm} {
    for {set depth 0} {$depth < 50} {incr depth} {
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
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc next_in_chain {net port} {
    set frontier [list $net]
    for {set depth 0} {$depth < 12 && [llength $frontier] > 0} {incr depth} {
        set following {}
        foreach current $frontier {
            foreach term [$current getBTerms] {
                if {[$term getName] eq $port} {
                    return [list port $term]
                }
            }
            foreach iterm [loads_of $current] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return [list flop $inst]
                }
                if {[[$iterm getMTerm] getName] eq "A" && [passes_through $inst]} {
                    lappend following [[$inst findITerm Y] getNet]
                }
            }
        }
        set frontier $following
    }
    return {}
}

# the synchronizer wrapper names its first register first_stage
set chain_lengths {}
set scan_flops 0
set first_stages 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
        incr first_stages [string match *.first_stage* [$inst getName]]
    }
}
if {$first_stages == 0} {
    result FAIL "no synchronizer first stage found among $scan_flops scan flip-flops"
}
for {set chain 0} {$chain < 17} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL"} {
        result FAIL "chain $chain has no scan_in port"
        lappend chain_lengths 0
        continue
    }
    set net [$term getNet]
    set length 0
    set clocks {}
    set last ""
    set ended 0
    while {$length <= $scan_flops} {
        lassign [next_in_chain $net "scan_out\[$chain\]"] kind object
        if {$kind eq "port"} {
            set ended 1
            break
        }
        if {$kind ne "flop"} {
            break
        }
        incr length
        lappend clocks [clock_root [$object findITerm CLK]]
        set last $object
        set net [[$object findITerm QN] getNet]
    }
    set clocks [lsort -unique $clocks]
    lappend chain_lengths $length
    set expected [expr {$chain == 16 ? "reg_clk" : "clk"}]
    if {!$ended || $length == 0} {
        result FAIL "chain $chain broken after $length flip-flops"
    } elseif {$clocks ne $expected} {
        result FAIL "chain $chain of $length flip-flops on clocks {$clocks}, not $expected"
    } elseif {[string match *.first_stage* [$last getName]]} {
        result FAIL "chain $chain of $length flip-flops ends on the synchronizer stage [$last getName]"
    } else {
        puts "NOTE chain $chain: $length flip-flops on $clocks, last [$last getName]"
    }
}
set core_lengths [lrange $chain_lengths 0 15]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set register_length [lindex $chain_lengths 16]
set chained [tcl::mathop::+ {*}$chain_lengths]
set balanced [expr {$shortest > 0 && $longest - $shortest <= 0.01 * $shortest}]
result [expr {$balanced ? "PASS" : "FAIL"}] "scan_chain_balance chains 0 to 15 hold $shortest to $longest flip-flops (within 1%)"
result [expr {$register_length <= $longest ? "PASS" : "FAIL"}] "scan_chain_16 holds $register_length flip-flops (at most $longest)"
result [expr {$chained == $scan_flops ? "PASS" : "FAIL"}] "scan_chains 17 chains hold $chained of $scan_flops scan flip-flops"

puts "$failures failed"
if {$failures > 0} {
    exit 1
}
