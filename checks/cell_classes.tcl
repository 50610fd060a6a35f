source [file join [file dirname [info script]] .. flow setup.tcl]

read_spef $::env(CHECK_SPEF)
read_constraints
set block [ord::get_db_block]

# the clock of a register pin is gated where an ICG lies between it and the root
proc gated {pin_name} {
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        return 0
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        return 0
    }
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 0
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            return 1
        }
        set iterm [[$driver getInst] findITerm A]
        if {$iterm eq "NULL"} {
            return 0
        }
    }
    return 0
}

proc is_port {pin_name} {
    return [expr {[string first / $pin_name] < 0}]
}

proc is_macro_pin {pin_name} {
    return [regexp {u_macro/} $pin_name]
}

# Hold buffers by the worst hold path through them at the fast corner
set hold_counts [dict create]
set hold_total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    incr hold_total
    set name [$inst getName]
    set paths [find_timing_paths -path_delay min -corner fast -through [get_pins $name/Y] -group_path_count 1]
    if {![llength $paths]} {
        dict incr hold_counts "no timed path"
        continue
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[is_port $start] && [string match */SI $end]} {
        set class "input port to flip-flop SI"
    } elseif {[is_port $start]} {
        set class "input port to flip-flop D or macro"
    } elseif {[is_port $end]} {
        set class "flip-flop to output port"
    } elseif {[string match */SI $end]} {
        set class "flip-flop to flip-flop SI (scan hop)"
    } elseif {[is_macro_pin $end]} {
        set class "flip-flop to macro"
    } elseif {[gated $start] && [gated $end]} {
        set class "flip-flop to flip-flop D, two gated branches"
    } else {
        set class "flip-flop to flip-flop D, a free branch"
    }
    dict incr hold_counts $class
}
puts "hold buffers $hold_total"
foreach class [lsort [dict keys $hold_counts]] {
    puts [format "HOLD %-48s %6d" $class [dict get $hold_counts $class]]
}

# SLVT cells by the worst setup path through their output at the slow corner; the clock tree apart
set slvt_counts [dict create]
set slvt_total 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_SL $master] || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        continue
    }
    incr slvt_total
    set name [$inst getName]
    if {[string match clkbuf* $name] || [string match macro_clock_buffer* $name] || [string match clkload* $name]} {
        dict incr slvt_counts "clock tree"
        continue
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs [get_pins $name/[[$iterm getMTerm] getName]]
        }
    }
    if {![llength $outputs]} {
        dict incr slvt_counts "no output"
        continue
    }
    set paths [find_timing_paths -path_delay max -corner slow -through [lindex $outputs 0] -group_path_count 1]
    if {![llength $paths]} {
        dict incr slvt_counts "no timed path"
        continue
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[string match *u_sketch_hash.out_rank* $end]} {
        set class "hash B rank cone"
    } elseif {[string match *u_estimator.decision* $end]} {
        set class "guard compare"
    } elseif {[string match */ENA $end]} {
        set class "clock gate enable"
    } elseif {[is_macro_pin $end]} {
        set class "register to macro input"
    } elseif {[is_macro_pin $start]} {
        set class "macro read to register"
    } elseif {[is_port $start]} {
        set class "input port to register"
    } elseif {[is_port $end]} {
        set class "register to output port"
    } else {
        set class "register to register"
    }
    dict incr slvt_counts $class
}
puts "slvt cells $slvt_total"
foreach class [lsort [dict keys $slvt_counts]] {
    puts [format "SLVT %-48s %6d" $class [dict get $slvt_counts $class]]
}
puts "cell classes reported"
