# FMC post-tree repair, at SS and FF

source flow/fmc/setup.tcl
source flow/lib/platform.tcl
source flow/lib/report.tcl
set_thread_count $threads

load_stage scan {SS FF}
source $platform/setRC.tcl
set_wire_rc -clock -layers {M5 M6 M7}
set_dont_use $dont_use
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Timing with the tree
# The port delays count from the mean register arrival, so the SDC is read again once the
# tree exists.
set ::clock_tree_built 1
read_constraints flow/fmc/fmc_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

# Repair
# Data transition is repaired toward 100 ps, because the next stepping's limit is 100 ps.
# Hold is repaired with 10 ps beyond the 5 ps uncertainty. Routing took up to 17 ps of hold
# from the estimate at FF in the first full pass, and the next stepping's uncertainty is 10 ps.
repair_design -slew_margin 30
repair_timing -setup -setup_margin 5
# One round of hold repair stops with some thousand endpoints left (RSZ-0064), and a second
# round clears them. The scan links take about 16,000 hold buffers in all, near the default cap
# of 20% of the instances, so the cap is raised to 30%.
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Record
# The path objects of one find_timing_paths call are freed by the next, so each slack is
# read before the next search.
proc summary {corner side} {
    foreach clock {clk mgmt_clk} {
        set worst [get_property [lindex [find_timing_paths -path_delay $side -corner $corner -path_group $clock] 0] slack]
        set total 0.0
        set count 0
        foreach path [find_timing_paths -path_delay $side -corner $corner -path_group $clock \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
            set total [expr {$total + [get_property $path slack]}]
            incr count
        }
        lappend lines [format "%-3s %-5s %-9s worst %7.1f ps  total %9.1f ps  failing %d" $corner \
            [expr {$side eq "max" ? "setup" : "hold"}] $clock $worst $total $count]
    }
    return $lines
}
set lines [concat [summary ss max] [summary ss min] [summary ff min]]
foreach clock {clk mgmt_clk} {
    set slow [lmap pin [all_registers -clock $clock -clock_pins] { get_property $pin arrival_max_rise }]
    set fast [lmap pin [all_registers -clock $clock -clock_pins] { get_property $pin arrival_min_rise }]
    lappend lines [format "%-9s insertion SS %.0f to %.0f ps, FF %.0f to %.0f ps" $clock \
        [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
}
set buffers 0
set hold_area 0.0
set cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
    set area [expr {$area + $size}]
    if {[string match hold* [$inst getName]]} {
        incr buffers
        set hold_area [expr {$hold_area + $size}]
    }
}
lappend lines [format "cells %d, area %.0f um2, hold buffers %d (%.1f %% of cell area)" $cells $area $buffers \
    [expr {100 * $hold_area / $area}]]
set record [open $build/repair.txt w]
puts $record [join $lines \n]
close $record
puts [read [set file [open $build/repair.txt]]][close $file]
report_path_classes $reports/repair_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/repair_drv.txt

save_stage repair
