# FMC detailed routing

source flow/fmc/setup.tcl
source flow/lib/platform.tcl

# The router needs no timing views, so the database is read alone.
read_db $build/groute.odb
set reports $build/reports
file mkdir $reports

# Detailed route
# The router runs to its own end, on its own thread count: the result depends on the count, and
# its memory grows with it.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $droute_threads
detailed_route \
    -output_drc $reports/droute_drc.rpt \
    -drc_report_iter_step 1 \
    -verbose 1
save_stage droute
