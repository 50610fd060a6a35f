source [file join [file dirname [info script]] .. flow setup.tcl]

read_spef $::env(CHECK_SPEF)
read_constraints

# the cells that the ECO added or put to use, as its script lists them
set column [expr {[info exists ::env(ECO_ADDED_COLUMN)] ? $::env(ECO_ADDED_COLUMN) : 0}]
set minimum [expr {[info exists ::env(ECO_ADDED_MIN)] ? $::env(ECO_ADDED_MIN) : 500}]
set added {}
set list [open $::env(ECO_ADDED)]
while {[gets $list line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set cell [get_cells -quiet [lindex $line $column]]
    if {![llength $cell]} { error "eco paths: no cell [lindex $line $column]" }
    lappend added {*}$cell
}
close $list
if {[llength $added] < $minimum} { error "eco paths: only [llength $added] cells found" }
set pins [get_pins -of_objects $added -filter "direction == output"]

proc worst {title args} {
    puts "== $title"
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $paths]} { error "eco paths: no path for $title" }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    puts "FIGURE [format %.1f [get_property $worst slack]] ps from [get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
    report_checks {*}$args -group_path_count 1 -digits 1 -fields {fanout cap slew} -format full_clock_expanded
}

puts "mode $::env(ECO_PATHS_MODE), [llength $added] added cells, [llength $pins] output pins"
worst "setup through the added cells, SS" -path_delay max -corner slow -through $pins
worst "hold through the added cells, FF" -path_delay min -corner fast -through $pins
worst "setup ending at the added cells, SS" -path_delay max -corner slow -to $added
worst "hold ending at the added cells, FF" -path_delay min -corner fast -to $added
if {[info exists ::env(ECO_PATHS_BOTH_CORNERS)] && $::env(ECO_PATHS_BOTH_CORNERS)} {
    worst "setup through the added cells, FF" -path_delay max -corner fast -through $pins
    worst "hold through the added cells, SS" -path_delay min -corner slow -through $pins
    worst "setup ending at the added cells, FF" -path_delay max -corner fast -to $added
    worst "hold ending at the added cells, SS" -path_delay min -corner slow -to $added
}
# named ends, from the input ports alone, where the port budgets set the hold that the change must meet
if {[info exists ::env(ECO_PATHS_ENDS)]} {
    foreach name $::env(ECO_PATHS_ENDS) {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { error "eco paths: no pin $name" }
        foreach corner {fast slow} label {FF SS} {
            worst "hold at $name from the input ports, $label" -path_delay min -corner $corner -from [all_inputs] -to $pin
            worst "setup at $name from the input ports, $label" -path_delay max -corner $corner -from [all_inputs] -to $pin
        }
    }
}
puts "eco paths reported"
