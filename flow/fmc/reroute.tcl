# FMC detailed route after the closing round
#
# The closing round (close) leaves the repaired placement with every signal wire removed and the
# guides updated; this stage routes the whole design again, as the first detailed route did.

source flow/fmc/setup.tcl
source flow/lib/platform.tcl

# The router needs no timing views, so the database is read alone.
read_db $build/close.odb
set reports $build/reports
file mkdir $reports

set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $droute_threads
detailed_route \
    -output_drc $reports/reroute_drc.rpt \
    -drc_report_iter_step 1 \
    -verbose 1
save_stage reroute
