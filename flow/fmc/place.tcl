# FMC placement, timing driven at SS

source flow/fmc/setup.tcl
source flow/lib/platform.tcl
source flow/lib/report.tcl
set_thread_count $threads

load_stage pdn SS
read_constraints flow/fmc/fmc_func.sdc
check_constraints

# The flow leaves scan_en and scan_mode free, so that their nets get buffer trees and the shift
# paths get timed. The sign-off modes hold them by case analysis.
unset_case_analysis [get_ports {scan_en scan_mode}]
source $platform/setRC.tcl
set_dont_use $dont_use
set reports $build/reports
file mkdir $reports

# Port buffers and ties
# Synthesis leaves one tie cell for each value, so each load gets a tie cell of its own.
buffer_ports
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
    repair_tie_fanout [get_lib_pins */$tie]
}

# Global placement
# A first pass without pins lets the pin placer put each port beside its logic, within the
# edge regions set at the floorplan.
global_placement -skip_io -density $place_density \
    -pad_left $cell_padding -pad_right $cell_padding
place_pins -hor_layers M4 -ver_layers M5
global_placement -timing_driven -density $place_density \
    -pad_left $cell_padding -pad_right $cell_padding
estimate_parasitics -placement

# The detailed placer does not finish while the block holds a partial or soft blockage, so the
# channel blockages are removed once global placement has spread the cells.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# Repair
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Timing
set record {}
foreach clock {clk mgmt_clk} {
    lassign [clock_slack $clock] worst total endpoints
    lappend record [format "%-9s WNS %7.1f ps  TNS %9.1f ps  failing endpoints %d" $clock $worst $total $endpoints]
}
report_path_classes $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.txt

# Area
set cells 0
set area 0.0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
lappend record [format "cells %d, area %.0f um2, SLVT %.1f %%" $cells $area [expr {100.0 * $slvt / $cells}]]

save_stage place
save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $build/place.png

# Congestion
# A global route of the placed cells gives the overflow that the router will face. It is not
# kept in the stage database.
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
set log [utl::teeStringEnd]
foreach line [split $log \n] {
    if {[regexp {^(Total|M[1-7]) .*%.*/} $line]} {
        lappend record $line
    }
}
set file [open $build/place.txt w]
puts $file [join $record \n]
close $file
puts [join $record \n]
