# FMC fill and final views

source flow/fmc/setup.tcl
source flow/lib/platform.tcl
set_thread_count $threads
source flow/lib/report.tcl

load_stage recheck {SS TT FF}
source $platform/setRC.tcl
set reports $build/reports
file mkdir $reports
set record [open $build/route.txt w]

# Violations left by the router
set violations [regexp -all -line {^violation type} [read [set file [open $reports/reroute_drc.rpt]]][close $file]]
puts $record "detailed route violations $violations"

# Fill and supplies
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Final views
save_stage final
write_def $build/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $build/final.v

# Timing on the routed design
# Extraction follows the database and the DEF, because it drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {ss tt ff} {
    read_spef -corner $corner $build/final.spef
}
# The port budgets' reference register is chosen on the wires loaded when the SDC is read.
set ::clock_tree_built 1
read_constraints flow/fmc/fmc_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
foreach clock {clk mgmt_clk} {
    foreach {corner side} {ss max ss min tt min ff min} {
        set path [lindex [find_timing_paths -path_delay $side -corner $corner -path_group $clock] 0]
        puts $record [format "routed        %-3s %-5s %-9s worst %7.1f ps" $corner \
            [expr {$side eq "max" ? "setup" : "hold"}] $clock [get_property $path slack]]
    }
}
close $record
puts [read [set file [open $build/route.txt]]][close $file]
save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $build/final.png
