if {$spare_prefix eq ""} {
    error "spares: spare_prefix is empty, so the chains and checks could not tell the spares apart"
}
set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_site [[lindex [$spare_block getRows] 0] getSite]
set site_width [$spare_site getWidth]
set row_height [$spare_site getHeight]

# groups are placed for a reach a little short of the aim, which the row samples below can miss by half a micron
set reach [ord::microns_to_dbu [expr {$spare_reach - $spare_margin}]]

# masters of a group, ties first, each LVT and clear of the don't-use list
set group_masters {}
foreach cell [concat TIELOx1 TIEHIx1 $spare_cells] {
    set name ${cell}_ASAP7_75t_L
    foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
            error "spares: $name is on the don't-use list ($pattern)"
        }
    }
    set master [$spare_db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    lappend group_masters $master
}
set widths [lmap master $group_masters { $master getWidth }]
set group_width [tcl::mathop::+ {*}$widths]
set narrowest [tcl::mathfunc::min {*}$widths]

proc spare_inflate {box margin} {
    return [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                 [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

# macros with their row halo, and placement blockages, hard and soft
set halo [ord::microns_to_dbu $macro_row_halo]
set closed_boxes {}
foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend closed_boxes [spare_inflate [$inst getBBox] $halo]
    }
}
foreach blockage [$spare_block getBlockages] {
    lappend closed_boxes [spare_inflate [$blockage getBBox] 0]
}

proc spare_closed {x y} {
    foreach box $::closed_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# sites taken in each row, by the row's lower edge: closed boxes, taps and every other fixed cell
set taken [dict create]
set row_bottoms [lsort -integer -unique [lmap row [$spare_block getRows] { [$row getBBox] yMin }]]
foreach box $closed_boxes {
    lassign $box x0 y0 x1 y1
    foreach bottom $row_bottoms {
        if {$bottom < $y1 && $bottom + $row_height > $y0} {
            dict lappend taken $bottom [list $x0 $x1]
        }
    }
}
foreach inst [$spare_block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# free site-aligned gaps of each row
set free_rows {}
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    set origin [$box xMin]
    set bottom [$box yMin]
    set intervals {}
    if {[dict exists $taken $bottom]} {
        set intervals [lsort -integer -index 0 [dict get $taken $bottom]]
    }
    set gaps {}
    set start $origin
    foreach interval [concat $intervals [list [list [$box xMax] [$box xMax]]]] {
        lassign $interval x0 x1
        set end [expr {$origin + (min($x0, [$box xMax]) - $origin) / $site_width * $site_width}]
        if {$end - $start >= $narrowest} {
            lappend gaps [list $start $end]
        }
        set start [expr {max($start, $origin + ($x1 - $origin + $site_width - 1) / $site_width * $site_width)}]
    }
    lappend free_rows [list $bottom [$row getOrient] $origin $gaps]
}

# the free sites of a width nearest to a point, as distance, row, gap and left edge
proc spare_site_near {x y width} {
    set best [list inf]
    set index 0
    foreach free_row $::free_rows {
        lassign $free_row bottom orient origin gaps
        set dy [expr {abs($bottom + $::row_height / 2 - $y)}]
        if {$dy < [lindex $best 0]} {
            set gap_index 0
            foreach gap $gaps {
                lassign $gap start end
                set left [expr {$origin + round(($x - $width / 2.0 - $origin) / $::site_width) * $::site_width}]
                set left [expr {min(max($left, $start), $end - $width)}]
                if {$left >= $start} {
                    set distance [expr {hypot($left + $width / 2.0 - $x, $dy)}]
                    if {$distance < [lindex $best 0]} {
                        set best [list $distance $index $gap_index $left]
                    }
                }
                incr gap_index
            }
        }
        incr index
    }
    if {[llength $best] == 1} {
        error "spares: no free row segment of [ord::dbu_to_microns $width] um"
    }
    return $best
}

proc spare_take_site {site width} {
    lassign $site distance index gap_index left
    lassign [lindex $::free_rows $index] bottom orient origin gaps
    lassign [lindex $gaps $gap_index] start end
    set pieces {}
    foreach piece [list [list $start $left] [list [expr {$left + $width}] $end]] {
        if {[lindex $piece 1] - [lindex $piece 0] >= $::narrowest} {
            lappend pieces $piece
        }
    }
    lset ::free_rows $index 3 [lreplace $gaps $gap_index $gap_index {*}$pieces]
    return [list $left $bottom $orient]
}

# Samples along every other row at 1 um stand for the cells that placement, the tree and the repairs
# put there, in the channels between macros too. Each keeps its distance to the centre of its nearest group.
set samples {}
set step [ord::microns_to_dbu 1.0]
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    if {[$box yMin] / $row_height % 2} {
        continue
    }
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
        lappend samples [list $x [expr {[$box yMin] + $row_height / 2}]]
    }
}
set nearest [lrepeat [llength $samples] inf]

proc spare_centre {places} {
    set x0 inf
    set x1 -inf
    set y0 inf
    set y1 -inf
    foreach place $places width $::widths {
        lassign $place left bottom
        set x0 [expr {min($x0, $left)}]
        set x1 [expr {max($x1, $left + $width)}]
        set y0 [expr {min($y0, $bottom)}]
        set y1 [expr {max($y1, $bottom + $::row_height)}]
    }
    return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

set groups {}
proc spare_add_group {places} {
    lassign [spare_centre $places] cx cy
    set index 0
    foreach sample $::samples {
        lassign $sample px py
        set distance [expr {hypot($px - $cx, $py - $cy)}]
        if {$distance < [lindex $::nearest $index]} {
            lset ::nearest $index $distance
        }
        incr index
    }
    lappend ::groups $places
}

# a group in one row, its cells abutted
proc spare_row_group {site} {
    lassign [spare_take_site $site $::group_width] left bottom orient
    set places {}
    foreach width $::widths {
        lappend places [list $left $bottom $orient]
        incr left $width
    }
    return $places
}

# a group whose cells each take the free sites nearest to a point, over as many rows as they need
proc spare_stacked_group {x y} {
    set places {}
    foreach width $::widths {
        lappend places [spare_take_site [spare_site_near $x $y $width] $width]
    }
    return $places
}

# A square grid of pitch p leaves no point farther than p / sqrt(2) from a grid point. The core is split
# into whole columns and rows no wider than the pitch, with a group at the centre of each tile.
set core [$spare_block getCoreArea]
set pitch [ord::microns_to_dbu $spare_pitch]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $rows}]
set closed_points {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * $tile_width}]
        set y [expr {[$core yMin] + ($row + 0.5) * $tile_height}]
        if {[spare_closed $x $y]} {
            lappend closed_points [list $column $row $x $y]
        } else {
            spare_add_group [spare_row_group [spare_site_near $x $y $group_width]]
        }
    }
}
set on_grid [llength $groups]

# A point in a macro or the keep-out moves to the nearest free rows, unless the rows of its tile are
# all within reach of another group. The point whose tile has the most samples beyond reach goes first.
set tiles {}
foreach sample $samples {
    lassign $sample px py
    lappend tiles [expr {min(int(($px - [$core xMin]) / $tile_width), $columns - 1)
                         + $columns * min(int(($py - [$core yMin]) / $tile_height), $rows - 1)}]
}
set moved 0
while {[llength $closed_points]} {
    set beyond [dict create]
    foreach tile $tiles distance $nearest {
        if {$distance > $reach} {
            dict incr beyond $tile
        }
    }
    set most 0
    set chosen -1
    set index 0
    foreach point $closed_points {
        lassign $point column row
        set tile [expr {$column + $columns * $row}]
        if {[dict exists $beyond $tile] && [dict get $beyond $tile] > $most} {
            set most [dict get $beyond $tile]
            set chosen $index
        }
        incr index
    }
    if {$chosen < 0} {
        break
    }
    lassign [lindex $closed_points $chosen] column row x y
    spare_add_group [spare_row_group [spare_site_near $x $y $group_width]]
    set closed_points [lreplace $closed_points $chosen $chosen]
    incr moved
}
set dropped [llength $closed_points]

# Samples still beyond reach get a group at the centre of those around the farthest of them. The strips
# between the east partition buffers and the core edge are too narrow for a whole group, and their
# middle lies over 25 um from the rows beyond the macros, so a group there is stacked over several rows.
set added 0
set stacked 0
while {1} {
    set farthest_distance [tcl::mathfunc::max {*}$nearest]
    if {$farthest_distance <= $reach} {
        break
    }
    lassign [lindex $samples [lsearch -exact -real $nearest $farthest_distance]] fx fy
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach sample $samples distance $nearest {
        lassign $sample px py
        if {$distance > $reach && hypot($px - $fx, $py - $fy) <= $reach} {
            set sum_x [expr {$sum_x + $px}]
            set sum_y [expr {$sum_y + $py}]
            incr count
        }
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set site [spare_site_near $x $y $group_width]
    lassign $site distance index gap_index left
    set bottom [lindex $free_rows $index 0]
    if {hypot($left + $group_width / 2.0 - $fx, $bottom + $row_height / 2.0 - $fy) <= $reach} {
        spare_add_group [spare_row_group $site]
    } else {
        set places [spare_stacked_group $x $y]
        lassign [spare_centre $places] cx cy
        if {hypot($cx - $fx, $cy - $fy) > $reach} {
            error "spares: no group reaches the row at [ord::dbu_to_microns $fx] [ord::dbu_to_microns $fy] um"
        }
        spare_add_group $places
        incr stacked
    }
    incr added
}

# Cells locked, as the taps are. Inputs go to the group's ties, a flip-flop's to the low one so that it
# stays out of shift, the gates' to the high one. The flip-flops are clocked from the clk port's net,
# so that the tree takes them as sinks, unless the clock tree step hangs them on its nearest leaves.
set clock_net [[$spare_block findBTerm clk] getNet]
set dont_touch {}
set dont_touch_nets {}
set flops 0
set group 0
foreach places $groups {
    set low [odb::dbNet_create $spare_block ${spare_prefix}${group}_low]
    set high [odb::dbNet_create $spare_block ${spare_prefix}${group}_high]
    lappend dont_touch_nets [$low getName] [$high getName]
    set counts [dict create]
    foreach master $group_masters place $places {
        lassign $place left bottom orient
        set cell [regsub {_ASAP7_75t_L$} [$master getName] {}]
        dict incr counts $cell
        set name ${spare_prefix}${group}_${cell}_[expr {[dict get $counts $cell] - 1}]
        set inst [odb::dbInst_create $spare_block $master $name]
        $inst setOrient $orient
        $inst setLocation $left $bottom
        $inst setPlacementStatus LOCKED
        set is_flop [expr {[$inst findITerm CLK] ne "NULL"}]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {$pin eq "L"} {
                $iterm connect $low
            } elseif {$pin eq "H"} {
                $iterm connect $high
            } elseif {$pin eq "CLK"} {
                if {!$spare_clock_after_tree} {
                    $iterm connect $clock_net
                }
            } elseif {[$iterm isInputSignal]} {
                $iterm connect [expr {$is_flop ? $low : $high}]
            }
        }
        if {$is_flop} {
            incr flops
        } else {
            lappend dont_touch $name
        }
    }
    incr group
}

# A dont_touch flip-flop stops the tree builder (ODB-0370), so only the ties, the gates and their nets are held.
set_dont_touch [get_cells $dont_touch]
set_dont_touch [get_nets $dont_touch_nets]

set largest [format %.1f [ord::dbu_to_microns [expr {round([tcl::mathfunc::max {*}$nearest])}]]]
puts "spares: $group groups of [llength $group_masters] cells, [expr {$group * [llength $group_masters]}] in all\
    ($flops flip-flops on [$clock_net getName]); $on_grid on a grid of $columns by $rows,\
    $moved moved off macros and the keep-out, $dropped dropped, $added added ($stacked stacked);\
    no row farther than $largest um from a group"
