# Stage reports

# Stop on endpoints that no constraint reaches, such as an unclocked register or an output without
# a delay, and on any other check_setup finding
proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose
    set log [utl::teeStringEnd]
    set findings [regexp -all -inline -line {^Warning: .*$} $log]
    if {[llength $findings]} {
        error "check_setup reports [llength $findings] problems, the first: [lindex $findings 0]"
    }
}

# Worst slack, total negative slack and failing endpoints of a clock at setup, in ps
proc clock_slack {clock} {
    set worst [get_property [lindex [find_timing_paths -path_delay max -path_group $clock] 0] slack]
    set failing [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
    }
    return [list $worst $total [llength $failing]]
}

# Worst setup path of each class of path, so each can be traced to its RTL
proc report_path_classes {file} {
    set registers [all_registers -data_pins]
    set macros [get_cells -hierarchical *u_macro]
    set classes [list \
        "tap to register" [list -from [get_ports {tap_*}]] \
        "time of day to register" [list -from [get_ports tod_ns*]] \
        "mirror ready to register" [list -from [get_ports mir_ready]] \
        "ring and drain to register" [list -from [get_ports {ring_in_* drn_tready}]] \
        "register to verdict" [list -to [get_ports vrd_*]] \
        "register to mirror egress" [list -to [get_ports {mir_valid mir_sof mir_eof mir_data* mir_empty*}]] \
        "register to ring and drain" [list -to [get_ports {ring_out_* drn_tvalid drn_tdata* drn_tkeep* drn_tlast}]] \
        "SRAM read" [list -from $macros] \
        "SRAM address and data" [list -to $macros] \
        "core register to register" [list -from [all_registers -clock clk] -to [all_registers -clock clk]] \
        "management register to register" [list -from [all_registers -clock mgmt_clk] -to [all_registers -clock mgmt_clk]] \
        "core to management" [list -from [get_clocks clk] -to [get_clocks mgmt_clk]] \
        "management to core" [list -from [get_clocks mgmt_clk] -to [get_clocks clk]]]
    set summary {}
    foreach {name options} $classes {
        set path [lindex [find_timing_paths -path_delay max {*}$options -group_path_count 1] 0]
        if {$path eq ""} {
            lappend summary [format "%-34s %s" $name "no path"]
            continue
        }
        lappend summary [format "%-34s %8.1f ps  %s -> %s" $name [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    set output [open $file w]
    puts $output [join $summary \n]
    close $output
    puts [join $summary \n]

    foreach {name options} $classes {
        report_checks -path_delay max {*}$options -format full_clock_expanded -fields {slew cap fanout} \
            -digits 1 > $file.[string map {" " _} $name]
    }
}
