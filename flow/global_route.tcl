source [file join [file dirname [info script]] setup.tcl]
set reports $results/reports
file mkdir $reports

# signals on M2 to M7, clocks from M4; lower layers give up capacity to the pins and rails
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing

# repair on the routes' estimates, then route the changed nets again
global_route -start_incremental
repair_setup
recover_vt $vt_recover_slack
repair_hold $global_route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing

# Decaps and fillers go in before detailed routing, so that the router sees their metal.
set filler_masters {}
foreach flavour $vt_flavours {
    foreach cell $filler_cells {
        lappend filler_masters ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $filler_masters
global_connect
check_placement -verbose

report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    > $reports/global_route_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 > $reports/global_route_hold.txt
report_worst_slack -max > $reports/global_route_slack.txt
report_worst_slack -min >> $reports/global_route_slack.txt
report_tns >> $reports/global_route_slack.txt
report_design_area >> $reports/global_route_slack.txt

save_stage
