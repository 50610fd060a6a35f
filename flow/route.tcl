source [file join [file dirname [info script]] setup.tcl]
set reports $results/reports
file mkdir $reports

set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/route_drc.rpt

# Extracted wires can clock the registers earlier than the estimates did, so hold is repaired
# once more on them, in an incremental round of placement and routing.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/route.spef
read_spef $results/route.spef
if {$extracted_port_budgets} {
    read_constraints
}
report_worst_slack -min > $reports/route_hold_before_repair.txt
for {set round 1} {$round <= $route_hold_rounds && [sta::worst_slack -min] < $hold_margin} {incr round} {
    remove_fillers
    global_route -start_incremental
    repair_hold $hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $reports/route_drc.rpt
    set filler_masters {}
    foreach flavour $vt_flavours {
        foreach cell $filler_cells {
            lappend filler_masters ${cell}_ASAP7_75t_$flavour
        }
    }
    filler_placement $filler_masters
    global_connect

    # a further round judges the repaired routes
    if {$round < $route_hold_rounds} {
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $results/route.spef
        read_spef $results/route.spef
        if {$extracted_port_budgets} {
            read_constraints
        }
        report_worst_slack -min >> $reports/route_hold_before_repair.txt
    }
}

# Setup misses that the hold rounds leave on the extracted routes are repaired, where the settings give a margin,
# in one more incremental round that resizes and buffers without moving cells.
if {$route_setup_margin ne ""} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $results/route.spef
    read_spef $results/route.spef
    if {$extracted_port_budgets} {
        read_constraints
    }
    report_worst_slack -max > $reports/route_setup_before_repair.txt
    if {[sta::worst_slack -max] < $route_setup_margin} {
        remove_fillers
        global_route -start_incremental
        repair_timing -setup -setup_margin $route_setup_margin -skip_cell_moves -skip_placing_again -skip_last_gasp
        detailed_placement
        global_route -end_incremental
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -output_drc $reports/route_drc.rpt
        set filler_masters {}
        foreach flavour $vt_flavours {
            foreach cell $filler_cells {
                lappend filler_masters ${cell}_ASAP7_75t_$flavour
            }
        }
        filler_placement $filler_masters
        global_connect
    }
}

save_stage
