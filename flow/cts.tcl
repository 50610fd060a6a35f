source [file join [file dirname [info script]] setup.tcl]
set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]

proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clk arrival at $pin"
    }
    return [expr {($early + $late) / 2}]
}

# trees on clk and reg_clk, estimated on M5
set_wire_rc -clock -layer M5
set cts_args {}
if {[info exists ::env(CTS_ARGS)]} {
    set cts_args $::env(CTS_ARGS)
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers {*}$cts_args
set_propagated_clock [all_clocks]

# Spare flip-flops left out of the tree are hung on the nearest leaf that clocks flip-flops. As sinks they drew
# leaves and branches of their own into rows with no other flip-flops.
if {$spare_clock_after_tree} {
    set far_leaves {}
    set clock_port_net [[$block findBTerm clk] getNet]
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} {
            continue
        }

        # leaves of free branches alone, reached from the clk port through buffers
        set upper $inst
        while {$upper ne "NULL" && [string match clkbuf* [$upper getName]]} {
            set upper_net [[$upper findITerm A] getNet]
            if {$upper_net eq $clock_port_net} {
                break
            }
            set driver [$upper_net getFirstOutput]
            set upper [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
        }
        if {$upper eq "NULL" || ![string match clkbuf* [$upper getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                lassign [$inst getLocation] x y
                lappend leaves [list $x $y $net]
                break
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![string match ${spare_prefix}* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        set best ""
        set best_distance 1e30
        foreach leaf $leaves {
            set distance [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [lindex $leaf 2]
            }
        }
        [$inst findITerm CLK] connect $best
        if {$spare_leaf_reach ne "" && $best_distance > [ord::microns_to_dbu $spare_leaf_reach]} {
            dict set far_leaves [$best getName] 1
        }
    }

    # A spare far from its leaf's buffer lengthens the leaf's wire, so that buffer takes the largest tree
    # buffer; detailed placement makes room for it below.
    set largest [[ord::get_db] findMaster [lindex $cts_buffers end]]
    foreach net_name [dict keys $far_leaves] {
        set driver [[$block findNet $net_name] getFirstOutput]
        [$driver getInst] swapMaster $largest
    }
    if {$spare_leaf_reach ne ""} {
        puts "spares: [dict size $far_leaves] leaf buffers driving a spare beyond $spare_leaf_reach um swapped to [$largest getName]"
    }
}

# chains stitched again along the tree's leaves and branches, so that few hops cross between leaves
set scan_step order
source [file join [file dirname [info script]] scan.tcl]
estimate_parasitics -placement

# The macros need 50 ps of hold, which binds at the fast corner, so each is moved off its leaf
# onto a buffer of its own, fed from the first net up the tree that brings it in about the lead
# before the registers there.
proc register_mean {corner} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
        if {[get_property [get_property $pin instance] is_macro]} {
            continue
        }
        set sum [expr {$sum + [arrival $pin $corner]}]
        incr count
    }
    return [expr {$sum / $count}]
}
set register_mean [register_mean $macro_lead_corner]

proc driver_pin {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    return [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
}

proc feeding_net {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return ""
    }
    return [$input getNet]
}

set buffer_master [[ord::get_db] findMaster [lindex $macro_clock_buffers 0]]
set macro_buffers {}
set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend pins $iterm
        }
    }
    set source [[lindex $pins 0] getNet]
    while {$source ne ""} {
        set pin [driver_pin $source]
        if {$pin eq "" || $register_mean - [arrival $pin $macro_lead_corner] - $macro_buffer_delay >= $macro_clock_lead} {
            break
        }
        set source [feeding_net $source]
    }
    if {$source eq ""} {
        error "no tree net early enough for [$inst getName]"
    }
    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $source
    lassign [[lindex $pins 0] getAvgXY] found x y
    set step [ord::microns_to_dbu 3.0]
    set x [expr {[$inst getOrient] eq "MY" ? $x + $step : $x - $step - [$buffer_master getWidth]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    dict set macro_buffers [$inst getName] $buffer
    incr index
}
estimate_parasitics -placement

proc macro_lead {buffer {corner ""} {mean ""}} {
    if {$corner eq ""} {
        set corner $::macro_lead_corner
        set mean $::register_mean
    }
    set lead 1e30
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] ne $buffer} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set lead [expr {min($lead, $mean - [arrival $pin $corner])}]
        }
    }
    return $lead
}

# weaker buffers take back a lead beyond the aim
foreach master [lrange $macro_clock_buffers 1 end] {
    set resized 0
    dict for {name buffer} $macro_buffers {
        if {[macro_lead $buffer] > $macro_clock_lead + $macro_lead_tolerance} {
            $buffer swapMaster [[ord::get_db] findMaster $master]
            incr resized
        }
    }
    if {$resized == 0} {
        break
    }
    estimate_parasitics -placement
}

set lead_report [open $reports/macro_clock_lead.txt w]
set slow_mean [register_mean slow]
puts $lead_report "register mean arrival [format %.1f $register_mean] ps at the $macro_lead_corner corner\
    and [format %.1f $slow_mean] ps at the slow one, aimed lead $macro_clock_lead ps"
dict for {name buffer} $macro_buffers {
    puts $lead_report "$name lead [format %.1f [macro_lead $buffer]] ps,\
        [format %.1f [macro_lead $buffer slow $slow_mean]] ps slow,\
        from [[[$buffer findITerm A] getNet] getName] by [[$buffer getMaster] getName]"
}
close $lead_report

# The input-capture registers need hold delay on every port bit, since the minimum input delay counts from the
# mean arrival and they are timed late. Each of their clock gates is moved up the tree, a buffer level at a time,
# while that brings its registers earlier and their lead stays within early_clock_lead of the mean at both corners.
# A new buffer would only replace the one skipped, so the gate is joined to the higher net itself. Registers that
# drive output ports keep their clocks.
proc gate_register_mean {gate corner} {
    set sum 0.0
    set count 0
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set output [$inst findITerm Y]
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                set sum [expr {$sum + [arrival [get_pins [$inst getName]/CLK] $corner]}]
                incr count
            } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    if {$count == 0} {
        error "no registers behind [$gate getName]"
    }
    return [expr {$sum / $count}]
}

set early_gates {}
foreach inst [$block getInsts] {
    foreach pattern $early_clock_gates {
        if {[string match $pattern [$inst getName]]} {
            lappend early_gates $inst
            break
        }
    }
}
set early_moves {}
foreach gate $early_gates {
    set clock_iterm [$gate findITerm CLK]
    set first_net [$clock_iterm getNet]
    set lead [expr {$register_mean - [gate_register_mean $gate $macro_lead_corner]}]
    set first_lead $lead
    set source [feeding_net $first_net]
    while {$source ne "" && $lead < $early_clock_lead} {
        set before [$clock_iterm getNet]
        $clock_iterm disconnect
        $clock_iterm connect $source
        estimate_parasitics -placement
        set trial [expr {$register_mean - [gate_register_mean $gate $macro_lead_corner]}]
        set trial_slow [expr {$slow_mean - [gate_register_mean $gate slow]}]
        if {$trial <= $lead || $trial > $early_clock_lead + $macro_lead_tolerance || $trial_slow > 1.5 * $early_clock_lead} {
            $clock_iterm disconnect
            $clock_iterm connect $before
            estimate_parasitics -placement
            break
        }
        set lead $trial
        set source [feeding_net $source]
    }
    lappend early_moves [list $gate $first_net $first_lead]
}

if {[llength $early_moves]} {
    set early_report [open $reports/early_clock_lead.txt w]
    puts $early_report "register mean arrival [format %.1f $register_mean] ps at the $macro_lead_corner corner\
        and [format %.1f $slow_mean] ps at the slow one, aimed lead $early_clock_lead ps"
    foreach move $early_moves {
        lassign $move gate first_net first_lead
        set lead [expr {$register_mean - [gate_register_mean $gate $macro_lead_corner]}]
        set lead_slow [expr {$slow_mean - [gate_register_mean $gate slow]}]
        puts $early_report "[$gate getName] lead [format %.1f $lead] ps, [format %.1f $lead_slow] ps slow,\
            [format %.1f $first_lead] ps on [$first_net getName], now on [[[$gate findITerm CLK] getNet] getName]"
    }
    close $early_report
}

# port budgets now count from the tree, then timing repair
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
source [file join [file dirname [info script]] scan_hold.tcl]
scan_hold_report $reports/scan_hold_before_repair.txt $hold_margin
repair_setup
repair_hold $cts_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew > $reports/cts_skew.txt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports/cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/cts_hold.txt
report_worst_slack -max > $reports/cts_slack.txt
report_worst_slack -min >> $reports/cts_slack.txt
report_tns >> $reports/cts_slack.txt
report_design_area >> $reports/cts_slack.txt

save_stage
