source [file join [file dirname [info script]] setup.tcl]
set reports $results/reports
file mkdir $reports

# placement again around the stitched chains
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement

# spare cell groups for metal-only changes
if {$spare_pitch > 0} { source [file join [file dirname [info script]] spares.tcl] }

# A buffer on every switching port, then slew, load and fanout. scan_en is held by case analysis
# in the constraints, so the port is freed for these two steps, or its tree would stay unrepaired.
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design
read_constraints

# Port nets keep their buffers through the later repairs, which otherwise remap logic onto a port.
# The clock ports are left free for the tree.
set clock_ports [get_ports {clk reg_clk}]
foreach port [concat [all_inputs] [all_outputs]] {
    if {[lsearch -exact $clock_ports $port] >= 0} {
        continue
    }
    set_dont_touch [get_nets [get_full_name $port]]
}

# setup on the placement's wires, then legal sites
repair_setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    > $reports/place_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/place_hold.txt
report_worst_slack -max > $reports/place_slack.txt
report_tns >> $reports/place_slack.txt
report_design_area >> $reports/place_slack.txt
report_cell_usage >> $reports/place_slack.txt

save_stage
