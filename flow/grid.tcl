# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap zones: the crossbar column between the queues and the staging FIFOs, and the east side
set block [ord::get_db_block]
set core_box [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core_box xMin]]
set core_y0 [ord::dbu_to_microns [$core_box yMin]]
set crossbar_west [expr {[lindex $queue_columns end] + 33.25 + $macro_row_halo}]
set crossbar_east [expr {[lindex $partition_columns 0] - $staging_width}]

proc vertical_straps {layer width spacing pitch from to} {
    set offset [expr {$from - $::core_x0}]
    set count [expr {int(($to - $from) / $pitch)}]
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
        -offset $offset -number_of_straps $count
}

define_pdn_grid -name core -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 and M7 north-south, wider apart over the crossbar and closer on the east side near the keep-out.
# A west zone, where one is set, takes them closer still, since the row inputs and sketches there lie
# farthest from the bumps of their nets.
set west_zone_east [expr {$core_x0 + $west_zone_width}]
foreach {layer width spacing pitch} [list M5 0.12 0.072 $m5_pitch M7 0.544 0.16 $m7_pitch] {
    if {$west_zone_width > 0} {
        vertical_straps $layer $width $spacing [expr {$pitch / [dict get $west_density $layer]}] $core_x0 $west_zone_east
    }
    vertical_straps $layer $width $spacing $pitch $west_zone_east $crossbar_west
    vertical_straps $layer $width $spacing [expr {$pitch * $crossbar_spread}] $crossbar_west $crossbar_east
    vertical_straps $layer $width $spacing [expr {$pitch / $east_density}] $crossbar_east $die_width
}

# M6 and M8 east-west; every other M6 strap stops at the crossbar column
set m6_offset 0.5
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset 1.0 \
    -extend_to_boundary

# M9 beneath each bump column, pairs of straps centred on the bumps
set m9_pitch [expr {2 * ($m9_width + $m9_gap)}]
set group_span [expr {$m9_pairs * $m9_pitch - $m9_gap}]
for {set bump_x $bump_offset_x} {$bump_x < $die_width} {set bump_x [expr {$bump_x + $bump_pitch}]} {
    add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_gap -pitch $m9_pitch \
        -offset [expr {$bump_x - $group_span / 2 - $core_x0}] -number_of_straps $m9_pairs -starts_with POWER \
        -extend_to_boundary
}

# vias; M6 to M7 and M8 to M9 cuts are spread for the cut spacing rules
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids, M5 straps across the macros' M4 supply
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_.* fakeregfile_.*} -halo 1.0
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_m5_pitch -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# the grid leaves out the skipped M6 straps where it meets these blockages, which are removed again
set m6 [[ord::get_db_tech] findLayer M6]
set pair_height [expr {2 * $m6_width + 0.096}]
set gaps {}
set index 0
for {set y [expr {$core_y0 + $m6_offset}]} {$y < $die_height} {set y [expr {$y + $m6_pitch}]} {
    if {$index % $crossbar_spread != 0} {
        lappend gaps [odb::dbObstruction_create $block $m6 \
            [ord::microns_to_dbu $crossbar_west] [ord::microns_to_dbu [expr {$y - 0.1}]] \
            [ord::microns_to_dbu $crossbar_east] [ord::microns_to_dbu [expr {$y + $pair_height + 0.1}]]]
    }
    incr index
}
pdngen
foreach gap $gaps {
    odb::dbObstruction_destroy $gap
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# bump feed points: each bump feeds the M9 straps of its net beneath it, the monitor's bump none
set sources [open $results/power_sources.toml w]
puts $sources "\[power.sources\]"
foreach net_name {VDD VSS} {
    set points {}
    for {set column 0} {$bump_offset_x + $column * $bump_pitch < $die_width} {incr column} {
        for {set row 0} {$bump_offset_y + $row * $bump_pitch < $die_height} {incr row} {
            set bump_x [expr {$bump_offset_x + $column * $bump_pitch}]
            set bump_y [expr {$bump_offset_y + $row * $bump_pitch}]
            if {($column + $row) % 2 != ($net_name eq "VSS")} {
                continue
            }
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                        continue
                    }
                    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
                    set bottom [ord::dbu_to_microns [$box yMin]]
                    set top [ord::dbu_to_microns [$box yMax]]
                    if {abs($x - $bump_x) < $bump_width / 2 && $bottom <= $bump_y && $top >= $bump_y} {
                        lappend points "\[\"M9\", $x, $bump_y\]"
                    }
                }
            }
        }
    }
    if {[llength $points] == 0} {
        error "no bump lands on $net_name"
    }
    puts $sources "$net_name = \[[join $points {, }]\]"
}
close $sources
