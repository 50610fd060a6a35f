source [file join [file dirname [info script]] setup.tcl]
set reports $results/reports
file mkdir $reports

# constraints cover every endpoint but the scan inputs, which the stitch connects next
check_constraints $reports/global_place_check_setup.txt 1

# macros placed, fixed, upright and clear of each other and of the keep-out
set block [ord::get_db_block]
set core [$block getCoreArea]
set keepout [odb::Rect]
$keepout init [ord::microns_to_dbu [expr {$die_width - $keepout_size}]] \
    [ord::microns_to_dbu [expr {$die_height - $keepout_size}]] \
    [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != $macros_expected} {
    error "[llength $macros] macros found, $macros_expected expected"
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        error "macro $name is turned to [$inst getOrient]"
    }
    if {![$core contains [$box getBox]] || [$keepout overlaps [$box getBox]]} {
        error "macro $name lies outside the core or in the keep-out"
    }
    foreach other $macros {
        if {$other ne $inst && [[$box getBox] overlaps [[$other getBBox] getBox]]} {
            error "macro $name overlaps [$other getName]"
        }
    }
}

# every supply pin on the grid
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# timing-driven global placement
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    > $reports/global_place_setup.txt
report_worst_slack -max > $reports/global_place_slack.txt
report_tns >> $reports/global_place_slack.txt
report_design_area >> $reports/global_place_slack.txt

save_stage
