# FMC next stepping: detailed route of the repaired database

source flow/fmc/setup.tcl
source flow/lib/platform.tcl

# The router needs no timing views, so the database is read alone.
read_db $build/eco.odb
set reports $build/reports
file mkdir $reports

# Detailed route
# The repair round left no signal wire, so every net is routed again on the updated guides.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $droute_threads
detailed_route \
    -output_drc $reports/route_drc.rpt \
    -drc_report_iter_step 1 \
    -verbose 1
save_stage route

# A net that the router left without a wire fails the stage (eco/open_nets.tcl); the database is
# saved first, to be read.
source eco/open_nets.tcl
stop_on_open_nets [ord::get_db_block] wire
