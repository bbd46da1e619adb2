# FMC global routing and repair on the global routes

source flow/fmc/setup.tcl
source flow/lib/platform.tcl
source flow/lib/report.tcl
set_thread_count $threads

load_stage repair {SS FF}
set ::clock_tree_built 1
read_constraints flow/fmc/fmc_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
source $platform/setRC.tcl
set_wire_rc -clock -layers {M5 M6 M7}
set_dont_use $dont_use
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Global route
# With 0.15 on every layer, M2 and M3 carried 60% of the wire, and the detailed router's first
# pass ended with 40,120 violations, most of them end-of-line keep-outs and shorts on M2 and
# spacing on M3. Lower capacity on M2 and M3 moves about a quarter of their demand to M4 to
# M7, which were at 3 to 17% usage, with the same total wire and no overflow. Clock nets may
# also use M4, which has the pitch and resistance of M5, so the tree's M5 to M7 wire model
# still holds.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} {M2 0.5 M3 0.4 M4 0.1 M5 0.1 M6 0.1 M7 0.1} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose

# Repair on the global routes
# Long nets routed on M2 and M3 came out up to 300 ps slower than their placement estimate.
# Each repair runs on the live global routes, and the cells it adds are then legalized and
# their nets routed again in an incremental session, as in the stock flow. The first full pass
# called repair_design inside an incremental session and stopped with GRT-0229 (edge usage
# 65535); in this order it has not recurred.
estimate_parasitics -global_routing
repair_design -slew_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repaired.rpt

# Timing after legalization
# Legalization and the rerouted nets took up to 17 ps of hold at FF from the repair's own
# figure in the first full pass, so both checks run again on the new routes. No transition
# repair follows the timing repair. With one there, the reset's long wires to the clock gate
# copies ended in chains of small buffers, and their enables missed setup by 51 ps where the
# setup repair had left 7 ps.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_timing.rpt
save_stage groute

# Timing on the global routes
estimate_parasitics -global_routing
set record [open $build/groute.txt w]
foreach clock {clk mgmt_clk} {
    foreach {corner side} {ss max ss min ff min} {
        set path [lindex [find_timing_paths -path_delay $side -corner $corner -path_group $clock] 0]
        puts $record [format "global route  %-3s %-5s %-9s worst %7.1f ps" $corner \
            [expr {$side eq "max" ? "setup" : "hold"}] $clock [get_property $path slack]]
    }
}
report_path_classes $reports/groute_paths.txt
report_check_types -max_slew -max_capacitance -violators > $reports/groute_drv.txt
flush $record

# Antennas
# The kit's technology LEF carries no antenna rules, so this finds nothing unless that changes.
check_antennas -report_file $reports/antenna.txt
close $record
puts [read [set file [open $build/groute.txt]]][close $file]
