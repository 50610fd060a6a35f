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

# wires, then the tools' own settings where the tool include names a hook; a hook may add options of the
# router's own to the hold repair
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set hold_repair_options {}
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

# setup repair, to the margin of setup_margin where one is set, then slack above it given back for power
# where recover_power names the share of paths
proc repair_setup {} {
    if {$::setup_margin eq ""} {
        repair_timing -setup
    } else {
        repair_timing -setup -setup_margin $::setup_margin
    }
    if {$::recover_power ne ""} {
        repair_timing -recover_power $::recover_power -setup_margin [expr {$::setup_margin eq "" ? 0 : $::setup_margin}]
    }
}

# hold repair to a margin, with the delay cells of hold_cells freed for it alone and the cells of
# hold_barred kept from it
proc repair_hold {margin} {
    if {$margin eq ""} {
        return
    }
    if {[llength $::hold_cells]} {
        unset_dont_use $::hold_cells
    }
    if {[llength $::hold_barred]} {
        set_dont_use $::hold_barred
    }
    repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
    if {[llength $::hold_cells]} {
        set_dont_use $::hold_cells
    }
    if {[llength $::hold_barred]} {
        unset_dont_use $::hold_barred
    }
}

# SLVT cells back to LVT where every path through them keeps the given setup slack at the slow corner,
# cells with the most slack first; the clock tree and its gates keep their cells
proc recover_vt {slack} {
    if {$slack eq ""} {
        return
    }
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $master] || [regexp {^(FILLER|DECAP|TAPCELL)} $master] || [$inst isDoNotTouch]} {
            continue
        }
        set lvt [[ord::get_db] findMaster [string range $master 0 end-2]L]
        if {$lvt eq "NULL"} {
            continue
        }
        set pins {}
        set clock_output 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [$iterm isInputSignal] == 0 && [$iterm isOutputSignal] == 0} {
                continue
            }
            if {[$iterm isOutputSignal] && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set clock_output 1
            }
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
        if {$clock_output || ![llength $pins]} {
            continue
        }
        lappend candidates [list $inst $master $lvt $pins [cell_slack $pins]]
    }
    set swapped 0
    foreach candidate [lsort -real -decreasing -index 4 $candidates] {
        lassign $candidate inst master lvt pins
        if {[cell_slack $pins] < $slack} {
            continue
        }
        $inst swapMaster $lvt
        if {[cell_slack $pins] < $slack} {
            $inst swapMaster [[ord::get_db] findMaster $master]
        } else {
            incr swapped
        }
    }
    puts "recover_vt: $swapped of [llength $candidates] SLVT cells swapped to LVT at a setup slack of $slack ps"
}

proc cell_slack {pins} {
    set worst 1e30
    foreach pin $pins {
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $worst} {
            set worst $pin_slack
        }
    }
    return $worst
}

proc save_stage {} {
    write_db $::env(FLOW_OUT).odb
    write_def $::env(FLOW_OUT).def
}
