# FMC detailed routing, repair pass

source flow/fmc/setup.tcl
source flow/lib/platform.tcl
set_thread_count $threads

read_db $build/droute.odb
set reports $build/reports
file mkdir $reports
set snapshots $build/route_iterations
file delete -force $snapshots
file mkdir $snapshots

# Repair pass
# On a routed database the router keeps the existing wires: its first three iterations route
# only what is missing and find the violations, and the later ones rip up and reroute around
# each violation, as in a first run from its fourth iteration on. A database is written after
# every iteration, so that a run stopped early still leaves its last state, and the report
# after every iteration shows where the violations stay.
set_debug_level DRT snapshot 1
detailed_route_debug -snapshot_dir $snapshots
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count [expr {min($threads, 6)}]
detailed_route \
    -output_drc $reports/route_drc.rpt \
    -drc_report_iter_step 1 \
    -droute_end_iter $droute_end_iter \
    -verbose 1
save_stage route
