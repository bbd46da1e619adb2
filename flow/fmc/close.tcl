# FMC closing round on the routed database, at SS and FF

source flow/fmc/setup.tcl
source flow/lib/platform.tcl
source flow/lib/report.tcl
set_thread_count $threads

load_stage droute {SS FF}
set ::clock_tree_built 1
read_constraints flow/fmc/fmc_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
source $platform/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set record [open $build/close.txt w]

# Extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/droute.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build/droute.spef
}

proc summary {label} {
    global record
    foreach clock {clk mgmt_clk} {
        foreach {corner side} {ss max ss min ff min} {
            set path [lindex [find_timing_paths -path_delay $side -corner $corner -path_group $clock] 0]
            puts $record [format "%-7s %-3s %-5s %-9s worst %7.1f ps" $label $corner \
                [expr {$side eq "max" ? "setup" : "hold"}] $clock [get_property $path slack]]
        }
    }
    flush $record
}
summary routed
report_check_types -max_slew -max_capacitance -violators > $reports/close_drv_before.txt

# Repair
# Each cell's master and each net's pins are noted first, so that only new and resized cells
# move and only nets whose pins changed are routed again.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [net_pins $net]
}

global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
repair_timing -setup -setup_margin 0

# Legalization of new and resized cells
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    } else {
        lappend moved $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Nets to route again
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
        lappend touched $net
    }
}
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend touched $net
        }
    }
}
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts $record "closing round: [llength $moved] new or resized cells, [llength $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/close_congestion.rpt

# Detailed route of the changed nets
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $droute_threads
detailed_route \
    -output_drc $reports/close_drc.rpt \
    -verbose 1
set violations [regexp -all -line {^violation type} [read [set file [open $reports/close_drc.rpt]]][close $file]]
puts $record "detailed route violations after the closing round $violations"
save_stage close

# Timing after the round
set_thread_count $threads
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/close.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build/close.spef
}
summary closed
report_check_types -max_slew -max_capacitance -violators > $reports/close_drv_after.txt
close $record
puts [read [set file [open $build/close.txt]]][close $file]
