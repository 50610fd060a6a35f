set step $::env(VIEW_STEP)
set views $::env(VIEW_DIR)

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

if {$step eq "check"} {
    source [file join [file dirname [info script]] settings.tcl]
    if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
        source $::env(FLOW_GRADE_SETTINGS)
    }
    set failures 0

    proc result {verdict message} {
        puts "$verdict $message"
        if {$verdict eq "FAIL"} {
            incr ::failures
        }
    }

    # netlist ports, bit by bit
    set ports {}
    set netlist [open $views/granadilla.v]
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;} $line -> direction msb lsb name]} {
            if {$msb eq ""} {
                dict set ports $name $direction
            } else {
                for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                    dict set ports "$name\[$bit\]" $direction
                }
            }
        } elseif {[regexp {^\s*(?:wire|[A-Za-z]\w*_ASAP7\w*|fake\w+)\s} $line]} {
            break
        }
    }
    close $netlist
    if {[dict size $ports] == 0} {
        error "no ports found in $views/granadilla.v"
    }
    puts "netlist: [dict size $ports] port bits"

    proc compare {view found} {
        upvar #0 ports ports
        set missing {}
        set wrong {}
        dict for {name direction} $ports {
            if {![dict exists $found $name]} {
                lappend missing $name
            } elseif {[dict get $found $name] ne $direction} {
                lappend wrong "$name is [dict get $found $name]"
            }
        }
        set extra [expr {[dict size $found] - ([dict size $ports] - [llength $missing])}]
        set verdict [expr {[llength $missing] + [llength $wrong] + $extra == 0 ? "PASS" : "FAIL"}]
        result $verdict "$view: [dict size $found] pins, [llength $missing] missing, [llength $wrong] with another direction,\
            $extra not in the netlist[expr {[llength $missing] + [llength $wrong] > 0 ? ": [lrange [concat $missing $wrong] 0 4]" : ""}]"
    }

    # abstract, read beside the routed layout it was written from
    read_db $::env(FLOW_IN)
    read_lef $views/granadilla.lef
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set master [[ord::get_db] findMaster granadilla]
    if {$master eq "NULL"} {
        error "granadilla.lef has no macro granadilla"
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set die [$block getDieArea]
    set verdict [expr {$width == [$die dx] && $height == [$die dy] ? "PASS" : "FAIL"}]
    result $verdict "granadilla.lef outline [microns $width] x [microns $height] um, layout die [microns [$die dx]] x [microns [$die dy]] um"

    set found {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            dict set found [$mterm getName] [string tolower [$mterm getIoType]]
        }
    }
    compare granadilla.lef $found

    # signal pins: lanes west, engines east below the keep-out, the rest south; M4 and M6 east and west, M5 south
    set keepout_dbu [ord::microns_to_dbu $keepout_size]
    set keepout [list [expr {$width - $keepout_dbu}] [expr {$height - $keepout_dbu}] $width $height]
    set side_layers {west {M4 M6} east {M4 M6} south {M5}}
    set counts {}
    set misplaced {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$mterm getName]
        if {[regexp {^row\d+_} $name]} {
            set side west
        } elseif {[regexp {^engine\d+_} $name]} {
            set side east
        } elseif {[regexp {^(clk|rst_n|reg_.*|scan_.*)$} $name]} {
            set side south
        } else {
            set side none
        }
        set shapes 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                incr shapes
                set layer [[$box getTechLayer] getName]
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
                if {$x0 <= 0} {
                    set edge west
                } elseif {$x1 >= $width} {
                    set edge east
                } elseif {$y0 <= 0} {
                    set edge south
                } elseif {$y1 >= $height} {
                    set edge north
                } else {
                    set edge inside
                }
                dict incr counts "$edge $layer"
                set in_keepout [expr {$x1 > [lindex $keepout 0] && $y1 > [lindex $keepout 1]}]
                if {$edge ne $side || $layer ni [dict get $side_layers $side] || $in_keepout
                        || ($side eq "east" && $y1 > [lindex $keepout 1])} {
                    lappend misplaced "$name on the $edge edge on $layer at ([microns $x0], [microns $y0])"
                }
            }
        }
        if {$shapes == 0} {
            lappend misplaced "$name has no shape"
        }
    }
    set summary [lmap key [lsort [dict keys $counts]] {format "%s %d" $key [dict get $counts $key]}]
    set verdict [expr {[llength $misplaced] == 0 ? "PASS" : "FAIL"}]
    result $verdict "granadilla.lef signal pins by edge and layer: [join $summary {, }];\
        [llength $misplaced] off their side or layer[expr {[llength $misplaced] > 0 ? ": [lrange $misplaced 0 4]" : ""}]"

    # keep-out: an obstruction on every routing and cut layer
    set open_layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ni {ROUTING CUT}} {
            continue
        }
        set covered ""
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] ne $layer} {
                continue
            }
            set shape [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set covered [expr {$covered eq "" ? $shape : [odb::orSet $covered $shape]}]
        }
        if {$covered eq "" || [llength [odb::getRectangles [odb::subtractSet [odb::newSetFromRect {*}$keepout] $covered]]] > 0} {
            lappend open_layers [$layer getName]
        }
    }
    set verdict [expr {[llength $open_layers] == 0 ? "PASS" : "FAIL"}]
    result $verdict "granadilla.lef keep-out ([join [lmap value $keepout {microns $value}] { }] um) obstructed on every routing and cut layer;\
        open on [expr {[llength $open_layers] > 0 ? $open_layers : "none"}]"

    # supply pins: the layout's own pin shapes, all on the grid's straps, every M9 strap whole and every M8 strap where it meets an edge
    proc union {rects} {
        set union ""
        foreach rect $rects {
            set shape [odb::newSetFromRect {*}$rect]
            set union [expr {$union eq "" ? $shape : [odb::orSet $union $shape]}]
        }
        return $union
    }

    proc pieces_outside {rects others} {
        if {[llength $rects] == 0} {
            return 0
        }
        if {[llength $others] == 0} {
            return [llength $rects]
        }
        return [llength [odb::getRectangles [odb::subtractSet [union $rects] [union $others]]]]
    }

    proc rect_of {box} {
        return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    foreach net_name {VDD VSS} {
        set mterm [$master findMTerm $net_name]
        set expected_type [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
        if {$mterm eq "NULL" || [$mterm getSigType] ne $expected_type} {
            result FAIL "granadilla.lef has no $expected_type pin $net_name"
            continue
        }
        set pin_shapes {M8 {} M9 {}}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict lappend pin_shapes [[$box getTechLayer] getName] [rect_of $box]
            }
        }
        set layout_pins {M8 {} M9 {}}
        foreach bpin [[$block findBTerm $net_name] getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend layout_pins [[$box getTechLayer] getName] [rect_of $box]
            }
        }
        set straps {M8 {} M9 {}}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    dict lappend straps [[$box getTechLayer] getName] [rect_of $box]
                }
            }
        }

        set differences {}
        if {[lsort [dict keys $pin_shapes]] ne {M8 M9}} {
            lappend differences "pin layers [lsort [dict keys $pin_shapes]]"
        }
        foreach layer {M8 M9} {
            set pins [dict get $pin_shapes $layer]
            set layout [dict get $layout_pins $layer]
            set grid [dict get $straps $layer]
            if {[llength $pins] == 0 || [llength $grid] == 0} {
                lappend differences "$layer: [llength $pins] pin shapes on [llength $grid] straps"
                continue
            }
            set count [expr {[pieces_outside $pins $layout] + [pieces_outside $layout $pins]}]
            if {$count > 0} {
                lappend differences "$layer: $count pieces differ from the layout's pins"
            }
            set count [pieces_outside $pins $grid]
            if {$count > 0} {
                lappend differences "$layer: $count pin pieces off the straps"
            }
        }
        set count [pieces_outside [dict get $straps M9] [dict get $pin_shapes M9]]
        if {$count > 0} {
            lappend differences "M9: $count strap pieces not in the pin"
        }
        set edge_ends 0
        set bare_ends 0
        foreach strap [dict get $straps M8] {
            lassign $strap x0 y0 x1 y1
            foreach edge_x [list 0 $width] {
                if {$x0 != $edge_x && $x1 != $edge_x} {
                    continue
                }
                incr edge_ends
                set found 0
                foreach pin [dict get $pin_shapes M8] {
                    lassign $pin px0 py0 px1 py1
                    if {($px0 == $edge_x || $px1 == $edge_x) && $py0 >= $y0 && $py1 <= $y1} {
                        set found 1
                        break
                    }
                }
                if {!$found} {
                    incr bare_ends
                }
            }
        }
        if {$edge_ends == 0 || $bare_ends > 0} {
            lappend differences "M8: $bare_ends of $edge_ends strap ends at the west and east edges without a pin"
        }
        set verdict [expr {[llength $differences] == 0 ? "PASS" : "FAIL"}]
        result $verdict "granadilla.lef $net_name pin: [llength [dict get $pin_shapes M9]] M9 shapes over the grid's\
            [llength [dict get $straps M9]] M9 straps, [llength [dict get $pin_shapes M8]] M8 shapes at the $edge_ends edge ends\
            of its [llength [dict get $straps M8]] M8 straps[expr {[llength $differences] > 0 ? "; [join $differences {; }]" : ""}]"
    }

    # timing models of both modes, read by the timer
    foreach library {granadilla_SS granadilla_FF granadilla_TT granadilla_shift_SS granadilla_shift_FF granadilla_shift_TT} {
        read_liberty $views/$library.lib
        set found {}
        foreach pin [get_lib_pins $library/granadilla/*] {
            dict set found [get_property $pin name] [get_property $pin direction]
        }
        compare $library.lib $found
    }

    if {$failures > 0} {
        error "$failures checks of the abstract and timing views failed"
    }
    puts "views agree with the netlist and the layout"
} else {
    source [file join [file dirname [info script]] setup.tcl]
    set block [ord::get_db_block]

    if {$step eq "abstract"} {
        # every layer is closed inside a 1 um rim, and Pad only over the keep-out, so bumps can land on the M9 supply pins
        set lef_file $views/granadilla.lef
        write_abstract_lef -edge_detail 1.0 $lef_file

        # the abstract leaves out cut layers, so their keep-out obstructions are added from the layout
        set cut_obstructions ""
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            set layer [$box getTechLayer]
            if {[$layer getType] eq "CUT"} {
                append cut_obstructions [format "    LAYER %s ;\n     RECT  %s %s %s %s ;\n" [$layer getName] \
                    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
            }
        }
        if {$cut_obstructions eq ""} {
            error "the layout has no obstruction on a cut layer"
        }
        set file [open $lef_file]
        set text [read $file]
        close $file
        if {[regsub -all {\n  OBS\n} $text "\n  OBS\n$cut_obstructions" text] != 1} {
            error "$lef_file has no single OBS section"
        }
        set file [open $lef_file w]
        puts -nonewline $file $text
        close $file

        # the M9 straps of each net
        set straps {}
        foreach net_name {VDD VSS} {
            dict set straps $net_name {}
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                        dict lappend straps $net_name [list [microns [$box xMin]] [microns [$box xMax]] \
                            [microns [$box yMin]] [microns [$box yMax]]]
                    }
                }
            }
        }

        # bumps on their grid, each with the straps of its net beneath its pad; the monitor's bump joins none
        set die [$block getDieArea]
        set die_x0 [microns [$die xMin]]
        set die_y0 [microns [$die yMin]]
        set die_x1 [microns [$die xMax]]
        set die_y1 [microns [$die yMax]]
        set table [open $views/granadilla_bumps.txt w]
        puts $table "# generated by flow/views.tcl from the routed layout: bumps, their nets and the M9 straps of that net under each pad"
        puts $table [format "%-6s %7s %7s  %-8s %10s %14s %16s" bump x_um y_um net strap_x_um strap_width_um strap_y_um]
        set connected 0
        set unconnected 0
        for {set row 0} {$bump_offset_y + $row * $bump_pitch < $die_y1 - $die_y0} {incr row} {
            for {set column 0} {$bump_offset_x + $column * $bump_pitch < $die_x1 - $die_x0} {incr column} {
                set bump_x [expr {$die_x0 + $bump_offset_x + $column * $bump_pitch}]
                set bump_y [expr {$die_y0 + $bump_offset_y + $row * $bump_pitch}]
                set name "c${column}r${row}"
                set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
                if {$bump_x > $die_x1 - $keepout_size && $bump_y > $die_y1 - $keepout_size} {
                    set net_name monitor
                }
                set beneath {}
                if {$net_name ne "monitor"} {
                    foreach strap [lsort -real -index 0 [dict get $straps $net_name]] {
                        lassign $strap x0 x1 y0 y1
                        if {abs(($x0 + $x1) / 2 - $bump_x) < $bump_width / 2 && $y0 <= $bump_y && $y1 >= $bump_y} {
                            lappend beneath $strap
                        }
                    }
                }
                if {[llength $beneath] == 0} {
                    puts $table [format "%-6s %7.1f %7.1f  %-8s %10s %14s %16s" $name $bump_x $bump_y $net_name - - unconnected]
                    incr unconnected
                    continue
                }
                foreach strap $beneath {
                    lassign $strap x0 x1 y0 y1
                    puts $table [format "%-6s %7.1f %7.1f  %-8s %10.3f %14.3f %16s" $name $bump_x $bump_y $net_name \
                        [expr {($x0 + $x1) / 2}] [expr {$x1 - $x0}] [format "%.3f-%.3f" $y0 $y1]]
                }
                incr connected
            }
        }
        close $table
        puts "bump map: $connected bumps connected, $unconnected unconnected"
    } else {
        # one corner a session, so that clock-to-output comes from this corner alone
        lassign $corners corner tag
        read_spef $::env(VIEW_SPEF)
        report_worst_slack -max -digits 1
        report_worst_slack -min -digits 1
        write_timing_model -corner $corner -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)
    }
}
