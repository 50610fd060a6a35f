source [file join [file dirname [info script]] setup.tcl]

set step $::env(SDC_STEP)
set mode $::env(SDC_MODE)
lassign $corners corner tag

read_spef $::env(SDC_SPEF)

# constraints again on the extracted wires, so that at_mean_arrival picks its register as sign-off does
read_constraints

# worst setup and hold slack over paths that start at an input or end at an output
proc worst_port_slack {min_max} {
    set worst ""
    set paths [concat \
        [find_timing_paths -from [all_inputs -no_clocks] -path_delay $min_max -sort_by_slack -group_path_count 1] \
        [find_timing_paths -to [all_outputs] -path_delay $min_max -sort_by_slack -group_path_count 1]]
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no path starts or ends at a port"
    }
    return [format %.1f $worst]
}

# Mean early and late arrival of a clock's rising edge at its registers, as the project constraints' reference
# register sees them: macros and clock gates are left out, as in mean_clock_arrival.
proc mean_edge_arrivals {clock} {
    set early 0.0
    set late 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_macro]} {
            continue
        }
        set drives_clock 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set drives_clock 1
            }
        }
        if {$drives_clock} {
            continue
        }
        with_output_to_variable text [list report_arrival -digits 6 $pin]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> pin_early pin_late]} {
            error "no rising $clock arrival at [get_full_name $pin]"
        }
        set early [expr {$early + $pin_early}]
        set late [expr {$late + $pin_late}]
        incr count
    }
    if {$count == 0} {
        error "$clock reaches no register"
    }
    return [list [expr {$early / $count}] [expr {$late / $count}]]
}

if {$step eq "write"} {
    set source_sdc $::env(FLOW_SDC)
    set target $::env(SDC_OUT)

    # port delays that count from at_mean_arrival are rewritten as numbers against the bare clock
    set file [open $source_sdc]
    set lines [split [read -nonewline $file] "\n"]
    close $file
    set arrivals {}
    set output {}
    set rewritten 0
    foreach line $lines {
        if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
            if {[file tail $sourced] ne "sdc.tcl"} {
                error "$source_sdc sources $sourced, which an integrator does not have"
            }
            continue
        }
        if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent name clock]} {
            set mean [mean_clock_arrival $clock]
            if {$mean == 0.0} {
                error "$clock has no propagated arrival at its registers"
            }
            lassign [mean_edge_arrivals $clock] early late
            dict set arrivals $name [list $clock $mean $early $late]
            lappend output "${indent}# $clock reaches its registers [format %.1f $early] ps (early) to [format %.1f $late] ps (late)\
                after the port on average at $tag, and the delays below count from there"
            continue
        }
        if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(-?[0-9.]+)\s+(\S.*)$} \
                $line -> indent command name side value objects]} {
            if {![dict exists $arrivals $name]} {
                error "\$$name is not an arrival: $line"
            }
            # a late launch and an early capture for the maximum, the other way round for the minimum
            lassign [dict get $arrivals $name] clock mean early late
            if {$command eq "set_input_delay"} {
                set delay [expr {$value + ($side eq "-max" ? $late : $early)}]
            } else {
                set delay [expr {$value - ($side eq "-max" ? $early : $late)}]
            }
            lappend output [format "%s%s -clock %s %s %.1f %s" $indent $command $clock $side $delay $objects]
            incr rewritten
            continue
        }
        if {[regexp {at_mean_arrival|mean_clock_arrival|-reference_pin|clock_arrival::} $line]} {
            error "no rule to make this line standalone: $line"
        }
        foreach name [dict keys $arrivals] {
            if {[string first "\$$name" $line] >= 0} {
                error "no rule to make this line standalone: $line"
            }
        }
        lappend output $line
    }
    if {$rewritten == 0} {
        error "$source_sdc has no port delay on at_mean_arrival"
    }

    set source_name [file join [file tail [file dirname $source_sdc]] [file tail $source_sdc]]
    set header "# generated by flow/standalone_sdc.tcl from $source_name and the routed layout's clock arrivals at $tag"
    set file [open $target w]
    puts $file $header
    puts $file [join $output "\n"]
    close $file

    # the project constraints' own port slack, for the read-back to compare with
    set figures [open $::env(SDC_FIGURES) w]
    foreach {name value} $arrivals {
        lassign $value clock mean early late
        puts $figures "mean_arrival $clock [format %.1f $mean] early [format %.1f $early] late [format %.1f $late]"
    }
    puts $figures "port_setup_slack [worst_port_slack max]"
    puts $figures "port_hold_slack [worst_port_slack min]"
    close $figures
    puts "$mode $tag: $rewritten port delays rewritten in [file tail $target]"
} else {
    # the standalone file, read on the routed netlist: no finding of check_setup, and about the same port slack
    check_constraints $::env(SDC_REPORT)
    set file [open $::env(SDC_FIGURES)]
    set expected {}
    set largest_mean 0.0
    while {[gets $file line] >= 0} {
        if {[regexp {^(port_setup_slack|port_hold_slack) (-?[0-9.]+)$} $line -> key value]} {
            dict set expected $key $value
        } elseif {[regexp {^mean_arrival \S+ ([0-9.]+) } $line -> mean]} {
            set largest_mean [expr {max($largest_mean, $mean)}]
        }
    }
    close $file

    # The project constraints count from the one register nearest the mean, the standalone ones from the mean
    # early and late arrival. The standalone slack may not exceed the project's by more than 3 ps, and may fall
    # short of it by the derated spread of the tree at most, so that a lost delay or another corner's figures fail.
    set optimism 3.0
    set pessimism [expr {0.1 * $largest_mean + 5.0}]
    set failed 0
    foreach {key min_max} {port_setup_slack max port_hold_slack min} {
        if {![dict exists $expected $key] || $largest_mean == 0.0} {
            error "$::env(SDC_FIGURES) has no $key or no mean arrival"
        }
        set project [dict get $expected $key]
        set standalone [worst_port_slack $min_max]
        set apart [expr {$standalone - $project}]
        set verdict [expr {$apart <= $optimism && $apart >= -$pessimism ? "PASS" : "FAIL"}]
        puts [format "%s %s %s %s: project constraints %.1f ps, standalone %.1f ps, apart by %.1f (from %.1f to %.1f)" \
            $verdict $mode $tag $key $project $standalone $apart -$pessimism $optimism]
        if {$verdict eq "FAIL"} {
            incr failed
        }
    }
    if {$failed > 0} {
        error "the standalone constraints time the ports otherwise than the project's"
    }
    puts "standalone constraints $mode $tag read back clean"
}
