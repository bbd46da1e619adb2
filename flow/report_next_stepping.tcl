# Hold and transition misses of the routed base under the next stepping's limits

source flow/fmc/setup.tcl
source flow/lib/platform.tcl

set stage [expr {[info exists ::env(FMC_STAGE)] ? $::env(FMC_STAGE) : "final"}]

# One session for each corner and mode
if {![info exists ::env(FMC_CORNER)]} {
    set lines {}
    foreach mode {func shift} {
        foreach corner {SS FF} {
            set status [catch {exec env FMC_CORNER=$corner FMC_MODE=$mode FMC_STAGE=$stage \
                openroad -no_init -exit -threads $threads [info script] 2>@1} output]
            set found [lsearch -all -inline -regexp [split $output \n] {^(RESULT|ERROR|Error)}]
            if {$status || ![llength $found]} {
                puts "report_next_stepping: the $mode $corner run failed"
                puts $output
                exit 1
            }
            lappend lines {*}$found
        }
    }
    set file [open $build/next_stepping.txt w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
    exit 0
}

set corner $::env(FMC_CORNER)
set mode $::env(FMC_MODE)
read_db $build/$stage.odb
read_libraries [list $corner]
if {![file exists $build/$stage.spef]} {
    puts "ERROR no parasitics $build/$stage.spef"
    exit 1
}
read_spef $build/$stage.spef
# The port budgets' reference register is chosen on the wires loaded when the SDC is read.
set ::clock_tree_built 1
read_sdc flow/fmc/fmc_$mode.sdc

# The next stepping's limits
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 100 [current_design]

set hold_endpoints 0
set worst_hold ""
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    incr hold_endpoints
    set slack [get_property $path slack]
    if {$worst_hold eq "" || $slack < $worst_hold} {
        set worst_hold $slack
    }
}
set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]

# Data nets with a driver or load over 100 ps
set nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "" || $pin eq "NULL"} continue
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > 100} {
            incr nets
            break
        }
    }
}
puts [format "RESULT %-5s %s  hold endpoints under 10 ps uncertainty %d (worst %s ps), data nets over 100 ps %d, setup worst %.1f ps" \
    $mode $corner $hold_endpoints [expr {$worst_hold eq "" ? "none" : [format %.1f $worst_hold]}] $nets $setup]
