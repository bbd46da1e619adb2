# FMC closing round on the routed database: repair on extracted wires at SS, TT and FF
#
# The round repairs transition, setup and hold on the parasitics extracted from the detailed
# route, legalizes only the new and resized cells (every other cell is locked), routes the changed
# nets again globally, and then removes every signal wire, so that the next stage (reroute)
# routes the whole design afresh on the updated guides. Keeping the untouched nets' wires was
# tried on the closure pass: that detailed route rose to 1.35 million markers within a third of
# its first iteration and 39 GB, and was stopped (run record "Closure pass").

source flow/fmc/setup.tcl
source flow/lib/platform.tcl
source flow/lib/report.tcl
source flow/lib/long_wires.tcl
set_thread_count $threads

load_stage droute {SS TT FF}
source $platform/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set record [open $build/close.txt w]

# Extracted timing
# The SDC is read after the parasitics, because its port budgets count from the registers' mean
# clock arrival on the wires loaded at that moment. Read before them, the reference register
# differed from sign-off's, and a 9.7 ps setup miss at SS read as 0.5 ps.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/droute.spef
foreach corner {ss tt ff} {
    read_spef -corner $corner $build/droute.spef
}
set ::clock_tree_built 1
read_constraints flow/fmc/fmc_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]

proc summary {label} {
    global record
    foreach clock {clk mgmt_clk} {
        foreach {corner side} {ss max ss min tt min ff min} {
            set path [lindex [find_timing_paths -path_delay $side -corner $corner -path_group $clock] 0]
            puts $record [format "%-9s %-3s %-5s %-9s worst %7.1f ps" $label $corner \
                [expr {$side eq "max" ? "setup" : "hold"}] $clock [get_property $path slack]]
        }
    }
    flush $record
}
proc slew_violations {} {
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set log [utl::teeStringEnd]
    return [regexp -all -line {\(VIOLATED\)} $log]
}
summary routed
puts $record "routed    transition violations (pins, all corners) [slew_violations]"
report_check_types -max_slew -max_capacitance -violators > $reports/close_drv_before.txt

# Each cell's master is noted first, so that only new and resized cells move.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set instances_before [llength [$block getInsts]]

# Useful skew at the tap's beat counter
# The counter's registers see the clock about 90 ps ahead of the mean arrival that the tap budget
# counts from, and the carry from tap_valid missed setup at SS by 10 ps on the closure pass, with
# every gate on it already SLVT. A buffer on their clock pins delays them by about 25 ps. The
# counter's own loop is unchanged, and the hold repair below covers the paths into it.
set leaves [dict create]
foreach pin [get_pins u_tap.beat_count*/CLK] {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
}
global_route -start_incremental
set index 0
dict for {leaf pins} $leaves {
    set x 0
    set y 0
    foreach pin $pins {
        set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
        incr x [lindex $location 0]
        incr y [lindex $location 1]
    }
    set count [llength $pins]
    set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $leaf -load_pins $pins -location $location \
        -buffer_name tap_counter_clock_delay_$index -net_name tap_counter_clock_$index
    incr index
}
puts $record "useful skew: [dict size $leaves] buffers on the beat counter's clock nets"
summary skewed

# Repair
# Margins, from the closure pass (run record "Closure pass"):
# - transition 25%: sign-off's slews at SS were above the flow's global-route estimates by up to
#   60 ps on high-fanout nets; on extracted wires the two agree, and 25% leaves room for the
#   route that follows.
# - setup 20 ps and hold 15 ps: room for the route that follows. Between two routes of the same
#   guides, slack moved by up to 7 ps on another ASAP7 block (the sign-off command's notes on
#   closing, ASAP7 section), and the hold margin leaves twice that.
repair_design -slew_margin 25 -cap_margin 10
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 15 -setup_margin 10 -max_buffer_percent 30
summary repaired

# Long wires of new buffers
# The transition repair times the nets that it makes without wires, since the extraction holds
# only for the first route's nets, so a buffer that it adds can be left driving a long wire that
# it never timed. On the release run's base (run record "Release run: both revisions from a clean
# clone with an empty build folder"), whose closing round had no such rule, three of its buffers
# (wire43040 and wire43041, BUFx2, and wire43084, BUFx4f) drove 78.6 to 95.2 um of wire after the
# second route, and a sign-off run on that layout found 7 pins over the 150 ps transition limit at
# SS on their nets (up to 197.8 ps). The placement estimate of the new nets' wires, as the ECO
# round reads them, was tried first on a copy of that base's first route and read those nets well
# under the limit, so it would not have found them. The ECO round's rule for long wires of new
# buffers does: on the same copy it gave a repeater to 21 nets, the three among them. Setup and
# hold are repaired once more after it at the same margins, since the repeaters change the paths
# through them; on that copy the second hold repair also took the worst hold at FF on clk from
# +7.3 ps, under the 15 ps margin, to +15.0 ps.
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
lassign [repeat_long_wires $masters] long split strengthened
puts $record "long wires of new buffers: [llength $long] with a repeater, $split of them on their farther half ([join $long {, }])"
puts $record "long wires of new buffers under 30 ps of setup slack, driven by BUFx12f instead: [llength $strengthened] ([join $strengthened {, }])"

# Long port wires
# The transition repair leaves an output port whose wire alone is too slow: vrd_data[15] runs from
# its port buffer (place14386, about 93 um into the core) to its pin on the west edge over 122 um
# of pin half-perimeter, and the release run's base with the rule above still read 152.0 ps at SS
# there at sign-off, the only pin over the 150 ps limit. The ECO round's rule for such ports is
# used here at the closing round's own margin: an output port whose slew reads over 112.5 ps (the
# 150 ps limit less the 25% transition margin above) on this view gets a BUFx4 halfway between
# its driver and its pin.
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set slew [get_property [sta::find_pin [$bterm getName]] slew_max]
    if {$slew eq "" || $slew <= 112.5} continue
    set driver [net_driver [$bterm getNet]]
    if {$driver eq ""} continue
    lassign [$driver getLocation] x y
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {min(max((2 * $x + [$box xMin] + [$box xMax]) / 4, [$core xMin]), [$core xMax]) / double($micron)}]
    set y [expr {min(max((2 * $y + [$box yMin] + [$box yMax]) / 4, [$core yMin]), [$core yMax]) / double($micron)}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [sta::find_net [[$bterm getNet] getName]] \
        -location [list $x $y] -buffer_name port_wire_buffer
    lappend ports "[$bterm getName] [format %.1f $slew]"
}
puts $record "long port wires, over 112.5 ps at the port: [llength $ports] with a buffer halfway ([join $ports {, }])"
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 15 -setup_margin 10 -max_buffer_percent 30
summary repeated

# Legalization of new and resized cells, with every other cell locked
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
set added [expr {[llength [$block getInsts]] - $instances_before}]
puts $record "closing round: $instances_before instances before, $added added, [llength $moved] new or resized cells legalized"
global_route -end_incremental -congestion_report_file $reports/close_congestion.rpt

# Every signal and clock wire is removed; the guides stay for the route that follows.
set removed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
}
puts $record "closing round: wires removed from $removed nets"
close $record
save_stage close
puts [read [set file [open $build/close.txt]]][close $file]
