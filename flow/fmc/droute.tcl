# FMC detailed routing

source flow/fmc/setup.tcl
source flow/lib/platform.tcl
set_thread_count $threads

# The router needs no timing views, so the database is read alone.
read_db $build/groute.odb
set reports $build/reports
file mkdir $reports

# Detailed route
# The router's first three iterations rip up and reroute every net. On this block the first took
# an hour or more on six threads, and the second was stopped after 18 minutes at 10%. A second
# router run on the routed database, to repair from the first iteration's routes, found pins
# without an access point (DRT-1231) and was slower than the first, so it is not part of the
# flow. The router held 40.8 GB on six threads and 42.7 GB on seven, so it runs on at most six
# to stay within the machine's 47 GB.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count [expr {min($threads, 6)}]
detailed_route \
    -output_drc $reports/droute_drc.rpt \
    -droute_end_iter $droute_end_iter \
    -verbose 1
save_stage droute
