source [file join [file dirname [info script]] .. flow setup.tcl]

# wires of the stage: extracted where a SPEF is given, else the routes' or the placement's estimate
set stage_wires $::env(PATH_CLASS_WIRES)
if {$stage_wires eq "spef"} {
    read_spef $::env(CHECK_SPEF)
    read_constraints
} else {
    estimate_parasitics -$stage_wires
}

# Endpoints are classed by the first rule that matches, in this order. A class names the cause that
# the path shares, so the fix of one class can be judged apart from the others.
set rules {
    "hash B rank cone"            {end *u_sketch_hash.out_rank*}
    "guard compare"               {end *u_estimator.decision*}
    "clock gate enable"           {end_cell ICG*}
    "register to macro input"     {end_cell fakeram7_* end_cell fakeregfile_*}
    "macro read to register"      {start_cell fakeram7_* start_cell fakeregfile_*}
    "input port to register"      {start_port *}
    "register to output port"     {end_port *}
    "register to register"        {end *}
}

proc pin_cell {pin} {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash < 0} {
        return ""
    }
    return [get_property [get_cells [string range $name 0 [expr {$slash - 1}]]] ref_name]
}

proc path_class {start end} {
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_cell [pin_cell $start]
    set end_cell [pin_cell $end]
    foreach {class matches} $::rules {
        foreach {kind pattern} $matches {
            switch $kind {
                end { set hit [string match $pattern $end_name] }
                end_cell { set hit [expr {$end_cell ne "" && [string match $pattern $end_cell]}] }
                start_cell { set hit [expr {$start_cell ne "" && [string match $pattern $start_cell]}] }
                start_port { set hit [expr {$start_cell eq ""}] }
                end_port { set hit [expr {$end_cell eq ""}] }
            }
            if {$hit} {
                return $class
            }
        }
    }
    error "path classes: no class for $start_name to $end_name"
}

# every endpoint within the margin, worst path each
set margin $::env(PATH_CLASS_MARGIN)
set corner slow
set paths [find_timing_paths -path_delay max -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
foreach {class matches} $rules {
    dict set failing $class 0
    dict set near $class 0
    dict set tns $class 0.0
    dict set worst $class ""
}
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    set class [path_class $start $end]
    dict incr near $class
    if {$slack < 0} {
        dict incr failing $class
        dict set tns $class [expr {[dict get $tns $class] + $slack}]
    }
    if {[dict get $worst $class] eq ""} {
        dict set worst $class [list $slack [get_full_name $start] [get_full_name $end]]
    }
}

puts "path classes, setup at $corner, wires $stage_wires, [llength $paths] endpoints below $margin ps"
puts [format "%-26s %8s %8s %10s %10s  %s" class failing "<$margin" worst tns "worst path"]
foreach {class matches} $rules {
    set entry [dict get $worst $class]
    if {$entry eq ""} {
        set entry [list "" "" ""]
        set shown -
    } else {
        set shown [format %.1f [lindex $entry 0]]
    }
    puts [format "%-26s %8d %8d %10s %10.1f  %s -> %s" $class [dict get $failing $class] [dict get $near $class] \
        $shown [dict get $tns $class] [lindex $entry 1] [lindex $entry 2]]
}
report_worst_slack -max
report_tns
puts "path classes reported"
