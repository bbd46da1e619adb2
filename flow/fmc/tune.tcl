# FMC threshold-voltage swap on the routed database
#
# The kit's LVT, RVT and SLVT cells share their outline and pin shapes, so a cell on a failing
# setup path can take its SLVT twin with no change to placement or wiring. This stage does that
# on the second route, and then reports hold at SS, TT and FF on the same wires.

source flow/fmc/setup.tcl
source flow/lib/platform.tcl
set_thread_count $threads

load_stage reroute {SS TT FF}
source $platform/setRC.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set record [open $build/tune.txt w]

# Extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reroute.spef
foreach corner {ss tt ff} {
    read_spef -corner $corner $build/reroute.spef
}
set ::clock_tree_built 1
read_constraints flow/fmc/fmc_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]

proc summary {label} {
    global record
    foreach clock {clk mgmt_clk} {
        foreach {corner side} {ss max ss min tt min ff min} {
            set path [lindex [find_timing_paths -path_delay $side -corner $corner -path_group $clock] 0]
            puts $record [format "%-7s %-3s %-5s %-9s worst %7.1f ps" $label $corner \
                [expr {$side eq "max" ? "setup" : "hold"}] $clock [get_property $path slack]]
        }
    }
    flush $record
}
summary routed

# Swaps
# Every cell on a path under the margin at SS takes its SLVT twin, pass by pass, until no path is
# under it or no cell on those paths is left to swap. Registers, clock gates and clock tree cells
# keep their masters, so the tree and the hold of the scan links stay as routed.
set margin 10
set swapped [dict create]
for {set pass 1} {$pass <= 20} {incr pass} {
    set paths [find_timing_paths -path_delay max -corner ss -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $margin]
    if {![llength $paths]} break
    set count 0
    foreach path $paths {
        foreach point [get_property $path points] {
            set cell [get_cells -of_objects [get_property $point pin]]
            set inst [sta::sta_to_db_inst $cell]
            set master [[$inst getMaster] getName]
            if {[dict exists $swapped [$inst getName]] || [$inst isBlock]} continue
            if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} continue
            if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} $master]} continue
            set clock 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    set clock 1
                }
            }
            if {$clock} continue
            set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
            if {![llength $twin]} continue
            replace_cell $cell [lindex $twin 0]
            dict set swapped [$inst getName] $master
            incr count
        }
    }
    puts $record "pass $pass: [llength $paths] endpoints under $margin ps at SS, $count cells swapped to SLVT"
    if {$count == 0} break
}
puts $record "cells swapped to SLVT: [dict size $swapped]"
summary swapped
report_check_types -max_slew -max_capacitance -violators > $reports/tune_drv.txt
close $record
puts [read [set file [open $build/tune.txt]]][close $file]

# Swaps for the routed database
# Extraction drops the router's patches from the database in memory, so this session is not
# saved. The swaps are applied to the routed database in a session of their own.
set file [open $build/tune_swaps.txt w]
dict for {name master} $swapped {
    puts $file [list $name [[[$block findInst $name] getMaster] getName]]
}
close $file
