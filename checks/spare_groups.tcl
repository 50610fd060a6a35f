source [file join [file dirname [info script]] .. flow settings.tcl]
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
    source $::env(FLOW_GRADE_SETTINGS)
}

set database $::env(SPARE_DB)
read_db $database
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc microns {value} {
    return [ord::dbu_to_microns [expr {round($value)}]]
}

proc finish {} {
    puts "$::failures failed"
    if {$::failures > 0} {
        exit 1
    }
    exit 0
}

# spare cells by group, from their names
set groups [dict create]
set spare_count 0
if {$spare_prefix eq ""} {
    fail "the settings give no spare prefix, so no cell of $database is a spare"
    finish
}
set prefix_length [string length $spare_prefix]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ${spare_prefix}* $name] && [regexp {^(\d+)_} [string range $name $prefix_length end] -> group]} {
        dict lappend groups $group $inst
        incr spare_count
    }
}
if {$spare_count == 0} {
    fail "no cell of $database is named $spare_prefix*"
    finish
}

# group centres, the middle of the box around each group's cells
set centres [dict create]
set group_size [expr {[llength $spare_cells] + 2}]
foreach group [lsort -integer [dict keys $groups]] {
    set x0 inf
    set y0 inf
    set x1 -inf
    set y1 -inf
    set members [dict get $groups $group]
    foreach inst $members {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
        }
    }
    if {[llength $members] != $group_size} {
        fail "group $group holds [llength $members] cells, not $group_size"
    }
    dict set centres $group [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# the flip-flops' clock pins reach the clk port through the tree's buffers and inverters
proc clock_root {net} {
    for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}
# spares that a metal change put to use, as its list gives them, are clocked as the change needs
set spares_used {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    set list [open $::env(SPARE_USED)]
    while {[gets $list line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        lappend spares_used [lindex $line 1]
    }
    close $list
    if {![llength $spares_used]} {
        fail "$::env(SPARE_USED) lists no spare"
    }
    puts "NOTE spares_used [llength $spares_used] spares in use, left out of the clock check"
}
set spare_flops 0
set tree_leaves 0
dict for {group members} $groups {
    foreach inst $members {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$inst getName] in $spares_used} {
            continue
        }
        incr spare_flops
        set net [$clock getNet]
        set root [expr {$net eq "NULL" ? "" : [clock_root $net]}]
        if {$root ne "clk"} {
            fail "[$inst getName] is clocked from '$root', not from clk"
        } elseif {[llength [$net getBTerms]] == 0} {
            incr tree_leaves
        }
    }
}
puts "NOTE spare_flops $spare_flops, $tree_leaves of them on leaves of the clk tree"

# the list only of a whole set of groups
if {$::env(SPARE_STEP) eq "list"} {
    if {$failures > 0} {
        finish
    }
    set list [open $::env(SPARE_LIST) w]
    puts $list "# $::env(SPARE_HEADER): instance cell x_um y_um group, x and y of the lower left corner"
    foreach group [lsort -integer [dict keys $groups]] {
        set rows {}
        foreach inst [dict get $groups $group] {
            lassign [$inst getLocation] x y
            lappend rows [list [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] $group]
        }
        foreach row [lsort -real -index 3 [lsort -real -index 2 $rows]] {
            puts $list [join $row " "]
        }
    }
    close $list
    puts "[dict size $groups] spare groups, $spare_count cells, listed in $::env(SPARE_LIST)"
    finish
}

# Reach: the distance from the centre of every placed logic cell to the centre of its nearest group, straight
# line. Fillers, decaps, taps, macros and the spares themselves are left out.
set reach [ord::microns_to_dbu [expr {[info exists ::env(SPARE_REACH)] ? $::env(SPARE_REACH) : $spare_reach}]]
set cells 0
set beyond 0
set farthest_distance -1
set farthest ""
set farthest_group ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] || ![$inst isPlaced]
            || [string match ${spare_prefix}* [$inst getName]]} {
        continue
    }
    incr cells
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest inf
    dict for {group centre} $centres {
        lassign $centre cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $nearest} {
            set nearest $distance
            set nearest_group $group
        }
    }
    if {$nearest > $reach} {
        incr beyond
    }
    if {$nearest > $farthest_distance} {
        set farthest_distance $nearest
        set farthest [list [$inst getName] [microns $x] [microns $y]]
        set farthest_group $nearest_group
    }
}
lassign $farthest name x y
set figure "largest distance [format %.2f [microns $farthest_distance]] um, from $name at ($x, $y) to group $farthest_group"
if {$beyond} {
    fail "spare_reach $beyond of $cells placed cells lie beyond [microns $reach] um of every spare group; $figure"
} else {
    puts "PASS spare_reach every one of $cells placed cells lies within [microns $reach] um of a spare group; $figure"
}
puts "NOTE spare_cells $spare_count in [dict size $groups] groups, [format %.2f [expr {100.0 * $spare_count / ($cells + $spare_count)}]]%\
    of [expr {$cells + $spare_count}] placed logic cells"
finish
