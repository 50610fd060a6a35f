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
    set verdict [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}]
    result $verdict "slvt_share [format %.2f $share]% ($slvt of $standard cells, fill, decap and tap left out; limit $slvt_limit%)"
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
set verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance && $macro_count == $macros_expected ? "PASS" : "FAIL"}]
result $verdict "utilization [format %.2f $utilization]% ([format %.0f $cell_area] um2 of cells, taps and $macro_count macros\
    over [format %.0f $free_core] um2; target $target_utilization% within $utilization_tolerance)"
puts "NOTE utilization_without_taps [format %.2f $without_taps]%"

# clock tree at the slow and fast corners
proc report_text {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

proc clock_arrival {pin clock corner} {
    set text [report_text [list report_arrival -scene $corner -digits 3 $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

# flip-flop clock pins, without clock gates and macros
set flop_pins {}
set flop_names {}
foreach clock {clk reg_clk} {
    dict set flop_pins $clock {}
    foreach pin [all_registers -clock_pins -clock $clock -edge_triggered] {
        set inst [get_property $pin instance]
        if {[get_property $inst is_sequential] && ![get_property $inst is_clock_gate] && ![get_property $inst is_memory]} {
            dict lappend flop_pins $clock $pin
            dict set flop_names [get_full_name $pin] $clock
        }
    }
}

# enable pins of the clock gates, by the clock at their clock pin
set gates [get_cells -quiet -filter "is_clock_gate == 1" *]
set gate_enables {}
set gate_count {}
foreach gate $gates {
    set enables [get_pins -of_objects $gate -filter "direction == input && is_clock == 0"]
    foreach clock [get_property [get_pins -of_objects $gate -filter "is_clock == 1"] clocks] {
        dict lappend gate_enables [get_name $clock] {*}$enables
        dict incr gate_count [get_name $clock]
    }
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

        set pins [dict get $flop_pins $clock]
        set early_range {1e30 -1e30}
        set late_range {1e30 -1e30}
        if {[llength $pins] == 0} {
            result FAIL "no flip-flop clock pins on $clock"
        } elseif {[catch {
            foreach pin $pins {
                lassign [clock_arrival $pin $clock $corner] early late
                set early_range [list [expr {min([lindex $early_range 0], $early)}] [expr {max([lindex $early_range 1], $early)}]]
                set late_range [list [expr {min([lindex $late_range 0], $late)}] [expr {max([lindex $late_range 1], $late)}]]
            }
        } message]} {
            result FAIL "$clock flip-flop arrival at $tag unread: $message"
        } else {
            lassign $early_range early_min early_max
            lassign $late_range late_min late_max
            puts "FIGURE ${clock}_flop_insertion_ps [format %.2f $late_min] to [format %.2f $late_max] at $tag (late arrival over\
                [llength $pins] flip-flop clock pins, spread [format %.2f [expr {$late_max - $late_min}]];\
                early arrival [format %.2f $early_min] to [format %.2f $early_max], so [format %.2f [expr {$late_max - $early_min}]]\
                from the earliest early to the latest late)"
        }

        if {![dict exists $gate_enables $clock]} {
            result FAIL "no clock gate enable found on $clock"
            continue
        }
        foreach {check delay} {setup max hold min} {
            set worst ""
            foreach end [find_timing_paths -to [dict get $gate_enables $clock] -path_delay $delay -scenes $corner \
                             -group_path_count 1 -endpoint_path_count 1] {
                if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
                    set worst $end
                }
            }
            if {$worst eq ""} {
                result FAIL "no $check path to the $clock clock gate enables at $tag"
                continue
            }
            puts "FIGURE ${clock}_gate_${check}_slack_ps [format %.2f [get_property $worst slack]] at $tag (worst clock gate\
                enable $check check over [dict get $gate_count $clock] gates, from\
                [get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]])"
        }
    }
}

# Cut the clock gates' enable checks and the macro clock pins while the skew is reported, so that only
# flip-flops launch or capture. The gate checks are cut by arc, because the skew report still ends at a
# gate whose enable pin is cut whole. The reported ends are checked against the flip-flop pins all the same.
set gate_arcs {}
foreach pin [get_pins -quiet -of_objects $gates -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {[get_property $pin is_clock]} {
        set gate_clock $name
    } else {
        lappend gate_arcs $name
    }
}
set gate_arcs [lsort -unique $gate_arcs]
set macro_clock_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "is_memory == 1" *] -filter "is_clock == 1"]
foreach name $gate_arcs {
    set_disable_timing -from $gate_clock -to $name $gates
}
set_disable_timing $macro_clock_pins
foreach {corner tag} {slow SS fast FF} {
    foreach clock {clk reg_clk} {
        foreach check {setup hold} {
            set skew_report [report_text [list report_clock_skew -$check -clock $clock -corner $corner -digits 2]]
            set pattern [format {source latency (\S+) [\^v]\n.*target latency (\S+) [\^v]\n.*\n\s*([-\d.]+) %s skew} $check]
            if {![regexp $pattern $skew_report -> source target skew]} {
                result FAIL "$clock flip-flop $check skew report at $tag unread"
                continue
            }
            if {![dict exists $flop_names $source] || ![dict exists $flop_names $target]} {
                result FAIL "$clock $check skew at $tag runs from $source to $target, not between flip-flops"
                continue
            }
            puts "FIGURE ${clock}_flop_${check}_skew_ps $skew at $tag (largest $check skew between flip-flops joined by a path,\
                uncertainty and CRPR included, from $source to $target)"
        }
    }
}
foreach name $gate_arcs {
    unset_disable_timing -from $gate_clock -to $name $gates
}
unset_disable_timing $macro_clock_pins

# macro clock lead on the mean register arrival, as the clock tree step reported it before routing
set macro_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_names [$inst getName]
    }
}
set leads {}
set listed {}
set lead_read 0
if {![info exists ::env(CHECK_MACRO_LEAD)]} {
    result FAIL "macro clock lead report not named (CHECK_MACRO_LEAD)"
} elseif {[catch {open $::env(CHECK_MACRO_LEAD)} channel]} {
    result FAIL "macro clock lead report unread: $channel"
} else {
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    set lead_read [expr {[regexp {at the (\w+) corner} [lindex $lines 0] -> lead_corner] && [dict exists $corners $lead_corner]}]
    if {!$lead_read} {
        result FAIL "macro clock lead report $::env(CHECK_MACRO_LEAD) names no corner in its first line"
    } else {
        foreach line [lrange $lines 1 end] {
            set lead_read [expr {[regexp {^(\S+) lead ([-\d.]+) ps, ([-\d.]+) ps (\w+), from } $line -> name lead other_lead other_corner]
                && [dict exists $corners $other_corner]}]
            if {!$lead_read} {
                result FAIL "macro clock lead report line unread: $line"
                break
            }
            lappend listed $name
            dict lappend leads [dict get $corners $lead_corner] $lead
            dict lappend leads [dict get $corners $other_corner] $other_lead
        }
    }
}
if {$lead_read && [lsort $listed] ne [lsort $macro_names]} {
    result FAIL "macro clock lead report lists [llength $listed] macros, not the [llength $macro_names] of the block"
} elseif {$lead_read} {
    foreach tag {SS FF} {
        if {![dict exists $leads $tag]} {
            result FAIL "macro clock lead report has no figures at $tag"
            continue
        }
        set values [dict get $leads $tag]
        puts "FIGURE macro_clock_lead_ps [format %.1f [tcl::mathfunc::min {*}$values]] to [format %.1f [tcl::mathfunc::max {*}$values]]\
            at $tag (lead of the [llength $values] macros on the mean register clock arrival, estimated at the clock tree step)"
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
# spare flip-flops, by the settings' name prefix, belong to no chain unless a metal change put them to use
set spares_used {}
if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
    set list [open $::env(CHECK_SPARES_USED)]
    while {[gets $list line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        lappend spares_used [lindex $line 1]
    }
    close $list
    if {![llength $spares_used]} { error "$::env(CHECK_SPARES_USED) lists no spare" }
}
set chain_lengths {}
set scan_flops 0
set spare_flops 0
set first_stages 0
foreach inst [$block getInsts] {
    if {$spare_prefix ne "" && [string match ${spare_prefix}* [$inst getName]] && [$inst getName] ni $spares_used} {
        incr spare_flops [string match SDF* [[$inst getMaster] getName]]
    } elseif {[string match SDF* [[$inst getMaster] getName]]} {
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
if {$spare_flops > 0} {
    puts "NOTE scan_chains_spares $spare_flops spare flip-flops ($spare_prefix*) left out of the count"
}

puts "$failures failed"
if {$failures > 0} {
    exit 1
}
