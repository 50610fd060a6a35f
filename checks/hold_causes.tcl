source [file join [file dirname [info script]] .. flow setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A SPEF cut short at the end of a net reads without complaint, so its nets are counted against the routed ones.
set file [open $::env(CHECK_SPEF)]
set spef_nets [regexp -all -line {^\*D_NET } [read $file]]
close $file
set routed_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
if {$spef_nets != $routed_nets} {
    error "hold causes: $::env(CHECK_SPEF) has $spef_nets nets and the layout routes $routed_nets"
}

# the port budgets' reference registers are chosen on the extracted wires and kept for the estimates
read_spef $::env(CHECK_SPEF)
read_constraints

# the clock of a register pin is gated where an ICG lies between it and the root
proc gated {pin_name} {
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        return 0
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        return 0
    }
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 0
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            return 1
        }
        set iterm [[$driver getInst] findITerm A]
        if {$iterm eq "NULL"} {
            return 0
        }
    }
    return 0
}

proc is_port {pin_name} {
    return [expr {[string first / $pin_name] < 0}]
}

proc instance_of {pin_name} {
    return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

# the classes of checks/cell_classes.tcl
proc path_class {start end} {
    if {[is_port $start] && [string match */SI $end]} {
        return "input port to flip-flop SI"
    } elseif {[is_port $start]} {
        return "input port to flip-flop D or macro"
    } elseif {[is_port $end]} {
        return "flip-flop to output port"
    } elseif {[string match */SI $end]} {
        return "flip-flop to flip-flop SI (scan hop)"
    } elseif {[regexp {u_macro/} $end]} {
        return "flip-flop to macro"
    } elseif {[gated $start] && [gated $end]} {
        return "flip-flop to flip-flop D, two gated branches"
    }
    return "flip-flop to flip-flop D, a free branch"
}
set classes {
    "input port to flip-flop D or macro"
    "input port to flip-flop SI"
    "flip-flop to macro"
    "flip-flop to flip-flop D, two gated branches"
    "flip-flop to flip-flop D, a free branch"
    "flip-flop to flip-flop SI (scan hop)"
    "flip-flop to output port"
}

# hold buffers on a path, each with its stage delay from input to output
proc path_buffers {path} {
    set stages {}
    set input_arrival ""
    foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if {![string match hold* $pin]} {
            continue
        }
        set arrival [get_property $point arrival]
        if {[string match */A $pin]} {
            set input_arrival $arrival
        } elseif {[string match */Y $pin]} {
            if {$input_arrival eq ""} {
                error "hold causes: no input point before $pin"
            }
            lappend stages [instance_of $pin] [expr {$arrival - $input_arrival}]
            set input_arrival ""
        } else {
            error "hold causes: hold buffer pin $pin is neither A nor Y"
        }
    }
    return $stages
}

proc quantile {sorted fraction} {
    set count [llength $sorted]
    if {$count == 0} {
        error "hold causes: quantile of no values"
    }
    set position [expr {$fraction * ($count - 1)}]
    set low [expr {int(floor($position))}]
    set high [expr {min($low + 1, $count - 1)}]
    set low_value [lindex $sorted $low]
    return [expr {$low_value + ($position - $low) * ([lindex $sorted $high] - $low_value)}]
}

proc total {values} {
    return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] : 0.0}]
}

# A launch is read as the rising arrival at the register's clock pin, which needs rising-edge registers throughout.
if {[llength [all_registers -edge_triggered -fall_clock [all_clocks]]]} {
    error "hold causes: falling-edge registers, whose launch this script does not read"
}
set clock_pins [dict create]
proc launch_arrival {start} {
    if {[is_port $start]} {
        return ""
    }
    set inst [instance_of $start]
    if {![dict exists $::clock_pins $inst]} {
        set found {}
        foreach pin [get_pins -of_objects [get_cells $inst]] {
            if {[get_property $pin is_register_clock]} {
                lappend found $pin
            }
        }
        if {[llength $found] != 1} {
            error "hold causes: $inst has [llength $found] register clock pins"
        }
        dict set ::clock_pins $inst [lindex $found 0]
    }
    return [get_property [dict get $::clock_pins $inst] arrival_min_rise]
}

# Worst FF hold path of every endpoint on the wires now loaded: slack, startpoint, capture clock,
# data arrival, launch and hold buffer stages, in ps. A port's launch is its own arrival.
proc endpoint_timing {} {
    set limit 1000000
    set paths [find_timing_paths -path_delay min -corner fast -endpoint_path_count 1 -group_path_count $limit]
    if {[llength $paths] == 0 || [llength $paths] >= $limit} {
        error "hold causes: [llength $paths] hold paths found"
    }
    set timing [dict create]
    foreach path $paths {
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {[dict exists $timing $end] && [lindex [dict get $timing $end] 0] <= $slack} {
            continue
        }
        set start [get_full_name [get_property $path startpoint]]
        set arrival [expr {[$path data_arrival_time] * 1e12}]
        set launch [launch_arrival $start]
        if {$launch eq ""} {
            set launch [get_property [lindex [get_property $path points] 0] arrival]
        }
        dict set timing $end [list $slack $start [expr {[$path target_clk_arrival] * 1e12}] $arrival $launch \
            [path_buffers $path]]
    }
    return $timing
}

set report [open $results/hold_causes.txt w]
puts $report "hold causes, [file tail $::env(FLOW_IN)] with [file tail $::env(CHECK_SPEF)], FF corner, margin $hold_margin ps"
puts $report "layout instances [llength [$block getInsts]]"

# each hold buffer by the worst hold path through it
set buffer_file [open $results/hold_buffers.tsv w]
puts $buffer_file [join {instance cell class area_um2 delay_ps slack_ps endpoint} \t]
set buffer_classes [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name]} {
        continue
    }
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set paths [find_timing_paths -path_delay min -corner fast -through [get_pins $name/Y] \
        -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "hold causes: no timed hold path through $name"
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set class [path_class $start $end]
    set stages [path_buffers $path]
    if {![dict exists $stages $name]} {
        error "hold causes: the worst path through $name does not show its stage"
    }
    set delay [dict get $stages $name]
    puts $buffer_file [join [list $name [$master getName] $class [format %.5f $area] [format %.3f $delay] \
        [format %.3f [get_property $path slack]] $end] \t]
    dict lappend buffer_classes $class [list $area $delay [expr {[get_property $path slack] - $delay >= $hold_margin}]]
}
close $buffer_file
set buffer_count [tcl::mathop::+ {*}[lmap class [dict keys $buffer_classes] { llength [dict get $buffer_classes $class] }]]
if {$buffer_count == 0} {
    error "hold causes: the layout has no hold buffers"
}
puts $report ""
puts $report "hold buffers $buffer_count, by the worst FF hold path through each (stage delay in ps, area in um2);\
    spare: buffers whose worst path would keep the margin without them, each taken alone"
puts $report [format "%-9s %9s %9s %9s %9s %7s %9s  %s" buffers area_sum delay_50 delay_max delay_sum spare spare_sum class]
set all_rows {}
foreach class [concat $classes [list "all classes"]] {
    if {$class eq "all classes"} {
        set rows $all_rows
    } elseif {[dict exists $buffer_classes $class]} {
        set rows [dict get $buffer_classes $class]
        lappend all_rows {*}$rows
    } else {
        puts $report [format "%-9d %9s %9s %9s %9s %7s %9s  %s" 0 - - - - - - $class]
        continue
    }
    set delays [lsort -real [lmap row $rows { lindex $row 1 }]]
    set spare [lmap row $rows { if {[lindex $row 2]} { lindex $row 1 } else continue }]
    puts $report [format "%-9d %9.3f %9.2f %9.2f %9.1f %7d %9.1f  %s" [llength $rows] [total [lmap row $rows { lindex $row 0 }]] \
        [quantile $delays 0.5] [lindex $delays end] [total $delays] [llength $spare] [total $spare] $class]
}

# endpoints whose worst hold path passes a hold buffer, on the extracted wires
set routed [endpoint_timing]
set endpoint_classes [dict create]
set buffered [dict create]
set near [dict create]
set near_slack 60
dict for {end row} $routed {
    lassign $row slack start
    set class [path_class $start $end]
    dict set endpoint_classes $end $class
    set stages [lindex $row end]
    if {[llength $stages]} {
        set placed [total [dict values $stages]]
        set needed [expr {max(0.0, $placed - ($slack - $hold_margin))}]
        dict lappend buffered $class [list $placed $slack $needed [dict size $stages]]
    }
    if {$slack < $near_slack} {
        dict set near $end 1
    }
}
set endpoint_count [dict size $routed]
puts $report ""
puts $report "endpoints $endpoint_count timed for hold at FF; [tcl::mathop::+ {*}[lmap class [dict keys $buffered] { llength [dict get $buffered $class] }]]\
    whose worst path passes hold buffers, [dict size $near] under $near_slack ps"
puts $report "hold delay placed on the worst path and needed to meet the $hold_margin ps margin, ps;\
    needed = max(0, placed - (slack - $hold_margin)) is linear and ignores the load and slew changes when a buffer goes"
puts $report [format "%-9s %7s %8s %8s %9s %8s %8s %8s %8s %9s %8s  %s" endpoints stages placed_50 placed_max placed_sum \
    slack_min slack_50 needed_50 needed_max needed_sum need_none class]
set all_rows {}
foreach class [concat $classes [list "all classes"]] {
    if {$class eq "all classes"} {
        set rows $all_rows
    } elseif {[dict exists $buffered $class]} {
        set rows [dict get $buffered $class]
        lappend all_rows {*}$rows
    } else {
        puts $report [format "%-9d %7s %8s %8s %9s %8s %8s %8s %8s %9s %8s  %s" 0 - - - - - - - - - - $class]
        continue
    }
    set placed [lsort -real [lmap row $rows { lindex $row 0 }]]
    set slacks [lsort -real [lmap row $rows { lindex $row 1 }]]
    set needed [lsort -real [lmap row $rows { lindex $row 2 }]]
    set none [llength [lsearch -all -real -exact $needed 0.0]]
    puts $report [format "%-9d %7d %8.2f %8.2f %9.1f %8.2f %8.2f %8.2f %8.2f %9.1f %8d  %s" [llength $rows] \
        [total [lmap row $rows { lindex $row 3 }]] [quantile $placed 0.5] [lindex $placed end] [total $placed] \
        [lindex $slacks 0] [quantile $slacks 0.5] [quantile $needed 0.5] [lindex $needed end] [total $needed] \
        $none $class]
}

# endpoints to compare on the estimates
set compared [dict create]
dict for {end row} $routed {
    if {[llength [lindex $row end]]} {
        dict set compared $end buffered 1
    }
    if {[dict exists $near $end]} {
        dict set compared $end near 1
    }
}

proc compare {wires estimate} {
    set changed 0
    set under 0
    set worst 1e30
    dict for {end row} $estimate {
        set worst [expr {min($worst, [lindex $row 0])}]
        if {[lindex $row 0] < $::hold_margin} {
            incr under
        }
    }
    set differences [dict create]
    dict for {end sets} $::compared {
        if {![dict exists $estimate $end]} {
            error "hold causes: $end has no hold path on the $wires estimate"
        }
        lassign [dict get $::routed $end] slack start capture arrival launch
        lassign [dict get $estimate $end] estimated_slack estimated_start estimated_capture estimated_arrival estimated_launch
        if {$start ne $estimated_start} {
            incr changed
        }
        set class [dict get $::endpoint_classes $end]
        set values [list [expr {$slack - $estimated_slack}] \
            [expr {($arrival - $launch) - ($estimated_arrival - $estimated_launch)}] \
            [expr {$launch - $estimated_launch}] [expr {$capture - $estimated_capture}]]
        foreach group [dict keys $sets] {
            foreach label {slack data_path launch_clock capture_clock} value $values {
                dict lappend differences [list $group $label $class] $value
                dict lappend differences [list $group $label "all classes"] $value
            }
        }
    }
    puts $::report ""
    puts $::report "$wires estimate: worst hold slack [format %.2f $worst] ps, [format %d $under] endpoints under the margin\
        (extracted: [format %.2f $::routed_worst] ps, $::routed_under); $changed compared endpoints have another worst startpoint"
    puts $::report [format "%-8s %-13s %6s %8s %8s %8s %8s %8s  %s" endpoints quantity count p10 p50 p90 min max class]
    foreach group {buffered near} {
        foreach label {slack data_path launch_clock capture_clock} {
            foreach class [concat $::classes [list "all classes"]] {
                set key [list $group $label $class]
                if {![dict exists $differences $key]} {
                    puts $::report [format "%-8s %-13s %6d %8s %8s %8s %8s %8s  %s" $group $label 0 - - - - - $class]
                    continue
                }
                set sorted [lsort -real [dict get $differences $key]]
                puts $::report [format "%-8s %-13s %6d %8.2f %8.2f %8.2f %8.2f %8.2f  %s" $group $label [llength $sorted] \
                    [quantile $sorted 0.1] [quantile $sorted 0.5] [quantile $sorted 0.9] [lindex $sorted 0] \
                    [lindex $sorted end] $class]
            }
        }
    }
}

set routed_worst 1e30
set routed_under 0
dict for {end row} $routed {
    set routed_worst [expr {min($routed_worst, [lindex $row 0])}]
    if {[lindex $row 0] < $hold_margin} {
        incr routed_under
    }
}
puts $report ""
puts $report "routed minus estimated at FF, ps, per endpoint class; buffered: endpoints whose worst path passes hold buffers,\
    near: endpoints under $near_slack ps on the extracted wires; percentiles interpolate between ranks"
puts $report "a positive slack difference is delay that a repair on the estimate places beyond what the routes need,\
    a negative one is delay that the repair after routing adds; it is data_path + launch_clock - capture_clock,\
    less the changes of CRPR and library hold time; a port's launch is its arrival, counted from a reference register's clock"

# the clock tree step's wire values, under which flow/cts.tcl repairs hold
set_wire_rc -clock -layer M5
estimate_parasitics -placement
compare placement [endpoint_timing]

# A fresh global route of the final placement, with the stage's layer settings. The detailed wires
# and stored guides are cleared in this session only, or the router would keep them as routed.
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    $net clearGuides
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/hold_causes_congestion.rpt
estimate_parasitics -global_routing
compare global_route [endpoint_timing]

puts $report ""
puts $report "hold causes reported"
close $report
