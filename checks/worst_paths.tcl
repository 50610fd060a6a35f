source [file join [file dirname [info script]] .. flow setup.tcl]

read_spef $::env(CHECK_SPEF)
read_constraints

# registers and macros by clock
set flops {}
set macros {}
foreach cell [all_registers -cells] {
    if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} {
        lappend macros $cell
    } else {
        lappend flops $cell
    }
}
if {![llength $flops] || ![llength $macros]} {
    error "worst paths: [llength $flops] flip-flops and [llength $macros] macros found"
}
set data_inputs [lsearch -all -inline -not [all_inputs] [get_ports {clk reg_clk}]]

proc worst {title args} {
    puts "== $title"
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $paths]} {
        error "worst paths: no path for $title"
    }
    report_checks {*}$args -group_path_count 1 -digits 1 -fields {fanout cap slew} -format full_clock_expanded
}

worst "setup, register to register, SS" -path_delay max -corner slow -from $flops -to $flops
worst "setup, macro output to register, SS" -path_delay max -corner slow -from $macros -to $flops
worst "setup, register to macro input, SS" -path_delay max -corner slow -from $flops -to $macros
worst "setup, input port to register, SS" -path_delay max -corner slow -from $data_inputs -to $flops
worst "setup, register to output port, SS" -path_delay max -corner slow -from $flops -to [all_outputs]
worst "max delay, clk to reg_clk, SS" -path_delay max -corner slow -from [get_clocks clk] -to [get_clocks reg_clk]
worst "max delay, reg_clk to clk, SS" -path_delay max -corner slow -from [get_clocks reg_clk] -to [get_clocks clk]
worst "hold, FF" -path_delay min -corner fast
puts "worst paths reported"
