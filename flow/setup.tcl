source [file join [file dirname [info script]] settings.tcl]

# a speed grade's own settings, over the release's
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
    source $::env(FLOW_GRADE_SETTINGS)
}

set results $::env(FLOW_RESULTS)
set_thread_count $::env(NUM_CORES)

# libraries; the drop analysis takes the typical corner and macro views of its own
if {[info exists ::env(FLOW_CORNERS)]} {
    set corners $::env(FLOW_CORNERS)
}
set macro_lib_dir $platform_dir/lib/NLDM
if {[info exists ::env(FLOW_MACRO_LIBS)]} {
    set macro_lib_dir $::env(FLOW_MACRO_LIBS)
}
define_corners {*}[dict keys $corners]
foreach {corner tag} $corners {
    foreach flavour $vt_flavours {
        foreach group $cell_groups {
            set files [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_*.lib*]]
            read_liberty -corner $corner [lindex $files 0]
        }
    }
    foreach master $macro_masters {
        read_liberty -corner $corner $macro_lib_dir/$master.lib
    }
}

# design
if {[file extension $::env(FLOW_IN)] eq ".odb"} {
    read_db $::env(FLOW_IN)
} else {
    read_lef $tech_lef
    foreach flavour $vt_flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform_dir/lef/$master.lef
    }
    read_verilog $::env(FLOW_IN)
    link_design granadilla
}

# constraints, where a name that matches nothing stops the run
proc strict_query {command args} {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set argument [lindex $args $index]
        if {$argument in {-of_objects -filter}} {
            lappend options $argument [lindex $args [incr index]]
        } elseif {[string match -* $argument]} {
            lappend options $argument
        } else {
            lappend patterns {*}$argument
        }
    }
    if {"-quiet" ni $options && "-of_objects" ni $options} {
        foreach pattern $patterns {
            if {[llength [loose_$command {*}$options -quiet $pattern]] == 0} {
                error "$command $pattern matches nothing"
            }
        }
    }
    return [loose_$command {*}$args]
}

proc read_constraints {} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach command $queries {
        rename ::$command ::loose_$command
        interp alias {} ::$command {} strict_query $command
    }
    set failed [catch {read_sdc $::env(FLOW_SDC)} message]
    foreach command $queries {
        interp alias {} ::$command {}
        rename ::loose_$command ::$command
    }
    if {$failed} {
        error $message
    }
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# port budgets count from the tree's mean arrival once the tree is built
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_constraints

# wires, then the tools' own settings where the tool include names a hook
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
if {[info exists ::env(FLOW_SETUP_HOOK)] && $::env(FLOW_SETUP_HOOK) ne ""} {
    source $::env(FLOW_SETUP_HOOK)
}

# check_setup findings stop the run; scan inputs may stay open until the chains are stitched
proc check_constraints {report {open_scan_inputs 0}} {
    check_setup -verbose > $report
    set file [open $report]
    set findings {}
    foreach line [split [read $file] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "Warning: There *" $line]} {
            continue
        }
        if {$open_scan_inputs && [string match */SI $line]} {
            continue
        }
        lappend findings $line
    }
    close $file
    if {[llength $findings] > 0 || ($open_scan_inputs == 0 && [file size $report] > 0)} {
        error "check_setup findings in $report: [lrange $findings 0 4]"
    }
}

proc save_stage {} {
    write_db $::env(FLOW_OUT).odb
    write_def $::env(FLOW_OUT).def
}
