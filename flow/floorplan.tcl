source [file join [file dirname [info script]] setup.tcl]

proc instances_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

# macro pins sit on the M4 tracks and the macro edges on the sites
proc place_on_grid {name x y orientation} {
    set x [expr {$::core_margin + floor(($x - $::core_margin) / 0.054) * 0.054}]
    set y [expr {max(floor($y / 0.048), ceil($::core_margin / 0.048)) * 0.048}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

proc macro_box {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                 [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# die, core and tracks
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set core [[ord::get_db_block] getCoreArea]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# monitor keep-out, closed to cells and to every metal
set block [ord::get_db_block]
set keepout_x [expr {$die_width - $keepout_size}]
set keepout_y [expr {$die_height - $keepout_size}]
create_blockage -region [list $keepout_x $keepout_y $core_right $core_top]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer \
            [ord::microns_to_dbu $keepout_x] [ord::microns_to_dbu $keepout_y] \
            [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]
    }
}

# replication queues in their slots, pins facing the channel between each pair of columns
set core_bottom $core_margin
set queue_height 84.0
set queue_rows [list [expr {$core_top - $queue_height}] $core_bottom]
set queue_macros [instances_of fakeram7_256x256]
if {[llength $queue_macros] != [llength $queue_slots]} {
    error "[llength $queue_macros] queue macros, [llength $queue_slots] slots"
}
foreach name $queue_macros slot $queue_slots {
    lassign $slot column row
    set orientation [lindex {MY R0} [expr {$column % 2}]]
    place_on_grid $name [lindex $queue_columns $column] [lindex $queue_rows $row] $orientation
}

# sketches in their lanes' quarters, centred unless the settings give a gap to the quarter's top, pins facing
# east and clear of the row pins' M4 tracks
set sketch_height 33.6
foreach name [instances_of fakeregfile_128x64] lane {0 1 2 3} {
    set quarter_top [expr {$die_height - $lane * $lane_pin_span}]
    set y [expr {$quarter_top - ($lane_pin_span + $sketch_height) / 2}]
    if {$sketch_top_gap ne ""} {
        set y [expr {$quarter_top - $sketch_top_gap - $sketch_height}]
    }
    place_on_grid $name $sketch_x $y MY
}

# partition buffers, pins facing the output channel; a single column faces west
foreach name [instances_of fakeram7_64x256] slot $partition_slots {
    lassign $slot column row
    set orientation [lindex {MY R0} [expr {($column + [llength $partition_columns]) % 2}]]
    place_on_grid $name [lindex $partition_columns $column] [lindex $partition_rows $row] $orientation
}

# soft blockages in narrow channels between macros that no macro's pins face
set macros {}
foreach master $macro_masters {
    lappend macros {*}[instances_of $master]
}
foreach first $macros {
    lassign [macro_box $first] ax0 ay0 ax1 ay1
    set first_faces_east [expr {[[$block findInst $first] getOrient] eq "MY"}]
    foreach second $macros {
        lassign [macro_box $second] bx0 by0 bx1 by1
        set second_faces_west [expr {[[$block findInst $second] getOrient] eq "R0"}]
        set y0 [expr {max($ay0, $by0)}]
        set y1 [expr {min($ay1, $by1)}]
        set x0 [expr {max($ax0, $bx0)}]
        set x1 [expr {min($ax1, $bx1)}]
        if {$bx0 > $ax1 && $bx0 - $ax1 < $channel_blockage_gap && $y1 > $y0
                && !$first_faces_east && !$second_faces_west} {
            create_blockage -soft -region [list $ax1 $y0 $bx0 $y1]
        }
        if {$by0 > $ay1 && $by0 - $ay1 < $channel_blockage_gap && $x1 > $x0} {
            create_blockage -soft -region [list $x0 $ay1 $x1 $by0]
        }
    }
}

# rows end short of the keep-out, since placement blockages cut no rows
set row_end [ord::microns_to_dbu [expr {$keepout_x - $macro_row_halo}]]
set row_floor [ord::microns_to_dbu [expr {$keepout_y - $macro_row_halo}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $row_floor && [$box xMax] > $row_end} {
        set name [$row getName]
        set row_site [$row getSite]
        set orientation [$row getOrient]
        set sites [expr {($row_end - [$box xMin]) / [$row_site getWidth]}]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $row_site [$box xMin] [$box yMin] $orientation HORIZONTAL \
            $sites [$row_site getWidth]
    }
}

# rows, end caps and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# Lane and engine pins are spread evenly over their spans in order of bit, alternating M4 and M6, so that
# the chip's own routing can meet them at the pitch that the specification gives.
proc track_y {layer y} {
    lassign [dict get {M4 {0.012 0.048} M6 {0.016 0.064}} $layer] offset pitch
    return [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
}

proc spread_pins {port side top bottom} {
    set names [list ${port}_tvalid ${port}_tready]
    for {set bit 0} {$bit < 128} {incr bit} {
        lappend names "${port}_tdata\[$bit\]"
    }
    lappend names "${port}_tuser\[0\]" "${port}_tuser\[1\]"
    set step [expr {($top - $bottom) / ([llength $names] - 1)}]
    set x [expr {$side eq "west" ? 0.0 : $::die_width}]
    set index 0
    foreach name $names {
        set layer [lindex {M4 M6} [expr {$index % 2}]]
        set size [dict get {M4 {0.084 0.024} M6 {0.070 0.032}} $layer]
        place_pin -pin_name $name -layer $layer -location [list $x [track_y $layer [expr {$top - $index * $step}]]] \
            -pin_size $size -force_to_die_boundary
        incr index
    }
}

for {set lane 0} {$lane < 4} {incr lane} {
    set top [expr {$die_height - $lane * $lane_pin_span - $pin_corner_gap}]
    set bottom [expr {$die_height - ($lane + 1) * $lane_pin_span + $pin_corner_gap}]
    spread_pins row$lane west $top $bottom
}
for {set engine 0} {$engine < 4} {incr engine} {
    set top [expr {$keepout_y - $engine * $engine_pin_span - $pin_corner_gap}]
    set bottom [expr {$keepout_y - ($engine + 1) * $engine_pin_span + $pin_corner_gap}]
    spread_pins engine$engine east $top $bottom
}

# clock, reset, register and test pins on the south edge: placed by the pin placer, or, where the settings name a
# list of an earlier layout's pins (flow/south_pins.py), each where that layout has it
if {$south_pin_file eq ""} {
    set_io_pin_constraint -pin_names [get_ports {clk rst_n reg_* scan_*}] -region bottom:*
    place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance $pin_corner_gap \
        -exclude left:* -exclude right:* -exclude top:*
} else {
    set listed 0
    set pin_list [open $south_pin_file]
    while {[gets $pin_list line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        lassign $line name layer x y width height
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
            -force_to_die_boundary
        incr listed
    }
    close $pin_list
    set south_ports [get_ports {clk rst_n reg_* scan_*}]
    if {$listed != [llength $south_ports]} {
        error "$south_pin_file lists $listed pins, the design has [llength $south_ports] south ports"
    }
}

source [file join [file dirname [info script]] grid.tcl]

save_stage
