source [file join [file dirname [info script]] setup.tcl]
set reports $results/reports
file mkdir $reports

# legality, wiring and supply
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# extracted timing at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/granadilla.spef
read_spef $results/granadilla.spef
if {$extracted_port_budgets} {
    read_constraints
}
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    > $reports/final_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    > $reports/final_hold.txt
report_worst_slack -max > $reports/final_slack.txt
report_worst_slack -min >> $reports/final_slack.txt
report_tns >> $reports/final_slack.txt
report_clock_skew >> $reports/final_slack.txt
report_design_area >> $reports/final_slack.txt
report_cell_usage >> $reports/final_slack.txt

source [file join [file dirname [info script]] scan_hold.tcl]
scan_hold_report $reports/scan_hold_final.txt 0.0

write_verilog $results/granadilla_final.v
save_stage
