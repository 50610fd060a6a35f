# Hold at the scan inputs, fast corner, split by cause: the library's hold time on SI, the nominal clock skew
# between chain neighbours, and the derate left on the part of the tree that they do not share once the
# common path is credited. Neighbours are grouped by where their clocks part: same leaf, same clock gate's
# branch, or different branches.
if {[info commands scan_branch_of] eq ""} {
    set scan_step procs
    source [file join [file dirname [info script]] scan.tcl]
}

# early and late clock arrival at a pin, fast corner
proc scan_clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
    if {![regexp {\((\w+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "scan hold: no rising clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

proc scan_hold_report {report_file {limit 5.0} {uncertainty 8.0}} {
    set block [ord::get_db_block]
    set details [open [file rootname $report_file]_pins.txt w]
    puts $details "pin relation slack_ps hold_ps skew_ps derate_ps crpr_ps data_ps buffers"
    set summary [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [scan_is_spare $inst]} continue
        set net [[$inst findITerm SI] getNet]
        if {$net eq "NULL"} continue

        # back through the repair's buffers to the launching flip-flop
        set buffers 0
        set driver [$net getFirstOutput]
        while {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            incr buffers
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
        set capture_leaf [[$inst findITerm CLK] getNet]
        if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
            set relation port
        } else {
            set launch_leaf [[[$driver getInst] findITerm CLK] getNet]
            if {$launch_leaf eq $capture_leaf} {
                set relation same_leaf
            } elseif {[scan_branch_of $launch_leaf] eq [scan_branch_of $capture_leaf]} {
                set relation same_branch
            } else {
                set relation other_branch
            }
        }

        set path_end [lindex [find_timing_paths -path_delay min -to [get_pins [$inst getName]/SI] -corner fast] 0]
        if {$path_end eq ""} { error "scan hold: [$inst getName]/SI is unconstrained" }
        set slack [expr {[$path_end slack] * 1e12}]
        set hold [expr {[$path_end margin] * 1e12}]
        set crpr [expr {abs([$path_end check_crpr]) * 1e12}]
        set capture [expr {[$path_end target_clk_arrival] * 1e12}]
        # the path end's skew is net of the common path credit and the uncertainty
        set launch [expr {$capture + [$path_end clk_skew] * 1e12 - $crpr + $uncertainty}]
        set data [expr {[$path_end data_arrival_time] * 1e12 - $launch}]

        # nominal skew between the midpoints of early and late arrival, and the derate left after the credit
        set skew 0.0
        set derate 0.0
        if {$relation ne "port"} {
            lassign [scan_clock_arrival [get_pins [[$driver getInst] getName]/CLK]] launch_early launch_late
            lassign [scan_clock_arrival [get_pins [$inst getName]/CLK]] capture_early capture_late
            set skew [expr {($capture_early + $capture_late - $launch_early - $launch_late) / 2}]
            set derate [expr {($capture_late - $capture_early + $launch_late - $launch_early) / 2 - $crpr}]
        }
        puts $details [format "%s %s %.1f %.1f %.1f %.1f %.1f %.1f %d" \
            [$inst getName]/SI $relation $slack $hold $skew $derate $crpr $data $buffers]

        set values [list 1 [expr {$slack < $limit}] $buffers $hold $skew $derate]
        if {$slack < $limit} {
            lappend values $hold $skew $derate
        } else {
            lappend values 0 0 0
        }
        if {![dict exists $summary $relation]} {
            dict set summary $relation sums [lrepeat 9 0]
            dict set summary $relation worst inf
        }
        dict set summary $relation sums [lmap sum [dict get $summary $relation sums] value $values { expr {$sum + $value} }]
        dict set summary $relation worst [expr {min([dict get $summary $relation worst], $slack)}]
    }
    close $details

    set report [open $report_file w]
    puts $report "SI hold at the fast corner, limit $limit ps; means in ps, the last three over the pins below the limit"
    puts $report [format "%-13s %6s %6s %8s %8s %6s %6s %7s %6s %6s %7s" relation pins below worst buffers \
        hold skew derate b_hold b_skew b_derate]
    set total_buffers 0
    set total_below 0
    foreach relation {same_leaf same_branch other_branch port} {
        if {![dict exists $summary $relation]} continue
        lassign [dict get $summary $relation sums] count below buffers hold skew derate below_hold below_skew below_derate
        set shown [expr {max($below, 1)}]
        puts $report [format "%-13s %6d %6d %8.1f %8d %6.1f %6.1f %7.1f %6.1f %6.1f %7.1f" $relation $count $below \
            [dict get $summary $relation worst] $buffers [expr {$hold / $count}] [expr {$skew / $count}] \
            [expr {$derate / $count}] [expr {$below_hold / $shown}] [expr {$below_skew / $shown}] [expr {$below_derate / $shown}]]
        incr total_buffers $buffers
        incr total_below $below
    }
    puts $report "buffers on SI nets $total_buffers, SI pins below the limit $total_below"
    close $report
}
