# SLVT share and hold-buffer area of the FMC layout

source flow/fmc/setup.tcl

set stage [expr {[info exists ::env(FMC_STAGE)] ? $::env(FMC_STAGE) : "final"}]
set slvt_limit 28.0
set hold_limit 10.0

read_db $build/$stage.odb
set block [ord::get_db_block]

# Cells
# Macros, taps and fillers are left out of both counts. Hold buffers are the instances that
# the repair names hold*, at the clock tree, on the global routes and in an ECO.
set cells 0
set area 0.0
set slvt 0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $size}]
    }
}
if {$cells == 0} {
    puts "FAIL no standard cells in $build/$stage.odb"
    exit 1
}

set failed 0
set slvt_share [expr {100.0 * $slvt / $cells}]
set hold_share [expr {100.0 * $hold_area / $area}]
set verdict [expr {$slvt_share <= $slvt_limit ? "PASS" : "FAIL"}]
puts [format "%s SLVT %d of %d cells, %.1f %% against at most %.0f %%" $verdict $slvt $cells $slvt_share $slvt_limit]
if {$verdict eq "FAIL"} {
    incr failed
}
set verdict [expr {$hold_share < $hold_limit ? "PASS" : "FAIL"}]
puts [format "%s hold buffers %d, %.0f of %.0f um2, %.1f %% of cell area against under %.0f %%" $verdict $hold_cells \
    $hold_area $area $hold_share $hold_limit]
if {$verdict eq "FAIL"} {
    incr failed
}
exit [expr {$failed ? 1 : 0}]
