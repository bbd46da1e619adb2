# FMC clock trees and post-tree repair, at SS and FF

source flow/fmc/setup.tcl
source flow/lib/platform.tcl
source flow/lib/report.tcl
set_thread_count $threads

load_stage scan {SS FF}
read_constraints flow/fmc/fmc_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
source $platform/setRC.tcl
# The platform's clock wire is 51 ohm/um. The tree is routed on M5 to M7, which have about a
# third of that, so the tree is sized with their own RC.
set_wire_rc -clock -layers {M5 M6 M7}
set_dont_use $dont_use
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# SRAM clock pins
# The tree builder puts macros on a tree of their own, clocked well ahead of their registers. Their
# clock pins are taken off before the tree and hung on it afterwards at a chosen depth.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm clk] disconnect
        lappend srams $inst
    }
}

# Trees
# Strong buffers keep the clock nets under 80 ps of transition at SS, and the tree's upper
# segments get a buffer every 60 um. The builder's dummy loads are left out, because it stops
# with CTS-0118 on the SLVT inverter that it picks for them.
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40 \
    -balance_levels \
    -distance_between_buffers 60 \
    -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Clock port repeaters
# The builder drives its roots straight from the clock pins, 190 um from the clk pin to the
# root of the gated tree with 148 ps of transition at SS. Each pin gets a strong buffer beside
# it and repeaters every 60 um toward each far root. repair_clock_nets is not used, because it
# also buffers wires inside the gated trees and so unbalances them.
proc repeat_clock_port {port} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 5000)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
    set loads [lmap iterm [$net getITerms] { set iterm }]
    set root [odb::dbInst_create $block $master ${port}_root_buffer]
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    [$root findITerm A] connect $net
    set driven [odb::dbNet_create $block ${port}_root]
    $driven setSigType CLOCK
    [$root findITerm Y] connect $driven
    set step [ord::microns_to_dbu 60]
    set count 0
    foreach iterm $loads {
        $iterm disconnect
        set source $driven
        lassign [[$iterm getInst] getLocation] tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        set repeaters [expr {int($distance / $step)}]
        for {set index 1} {$index <= $repeaters} {incr index} {
            set fraction [expr {double($index) / ($repeaters + 1)}]
            set repeater [odb::dbInst_create $block $master ${port}_repeater_[incr count]]
            $repeater setLocation [expr {round($x + ($tx - $x) * $fraction)}] [expr {round($y + ($ty - $y) * $fraction)}]
            $repeater setPlacementStatus PLACED
            [$repeater findITerm A] connect $source
            set source [odb::dbNet_create $block ${port}_repeated_$count]
            $source setSigType CLOCK
            [$repeater findITerm Y] connect $source
        }
        $iterm connect $source
    }
}
foreach port {clk mgmt_clk} {
    repeat_clock_port $port
}
estimate_parasitics -placement
report_cts -out_file $reports/cts.txt
# The arrivals below are read from the timer's paths, which a slack report brings up to date.
report_worst_slack -max

# Clock arrival at a pin in ps, the latest at SS (max) or the earliest at FF (min)
proc arrival {pin side} {
    if {![string match *_p_Pin $pin]} {
        set pin [sta::find_pin $pin]
    }
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![string match "*(clock prop)*" [$path tag]]} continue
        set time [expr {[$path arrival] * 1e12}]
        if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
            set found $time
        }
    }
    $paths finish
    if {$found eq ""} {
        error "no clock arrives at [get_full_name $pin]"
    }
    return $found
}

# Register clock pins that launch into a macro's inputs, found back through at most six gates
proc feeding_registers {sram} {
    set nets {}
    foreach iterm [$sram getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend nets [$iterm getNet]
        }
    }
    set found [dict create]
    set seen [dict create]
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[dict exists $seen $inst]} continue
                dict set seen $inst 1
                if {[string match SDF* [[$inst getMaster] getName]]} {
                    dict set found [$inst getName]/CLK 1
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return [dict keys $found]
}

# Tree nets above a register clock pin, root first, each with its driver's output pin. Nets
# below a clock gate are gated and left out.
proc tree_above {register_pin} {
    set net [[[ord::get_db_block] findITerm $register_pin] getNet]
    set chain {}
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [linsert $chain 0 [list $net ""]]
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set chain {}
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set chain [linsert $chain 0 [list $net [$inst getName]/[[$driver getMTerm] getName]]]
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

# Hang an SRAM clock pin on the deepest tree net that reaches it the given offset ahead of
# its registers at SS, through a buffer beside the pin
proc hang_sram {sram offset} {
    global sram_buffer
    set registers [feeding_registers $sram]
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $registers { arrival $pin max }]] / [llength $registers]}]
    set target [expr {$mean - $offset - $sram_buffer(delay)}]
    set tap ""
    foreach node [tree_above [lindex $registers 0]] {
        lassign $node net driver_pin
        if {$driver_pin eq "" || [arrival $driver_pin max] <= $target} {
            set tap $net
        }
    }
    set block [ord::get_db_block]
    set name [$sram getName]_clock_buffer
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer(cell)] $name]
        set pin [[$sram findITerm clk] getBBox]
        set macro [$sram getBBox]
        set x [expr {[$sram getOrient] eq "MY" ? [$macro xMax] + 2000 : [$macro xMin] - 3000}]
        $buffer setLocation $x [$pin yMin]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block [$sram getName]_clock]
        $output setSigType CLOCK
        [$buffer findITerm Y] connect $output
        [$sram findITerm clk] connect $output
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap
    return [list $mean $registers]
}

# SRAM clocks
# Each macro must see its clock at least 40 ps ahead of its registers at FF, which is about
# 70 ps at SS. We aim for 80 ps at SS, counting 18 ps for the BUFx6f beside the pin, and move a
# macro that still misses at FF 25 ps further up the tree, for at most four rounds.
set sram_buffer(cell) BUFx6f_ASAP7_75t_L
set sram_buffer(delay) 18
set offset [dict create]
foreach sram $srams {
    dict set offset $sram 80
}
set record [open $build/cts.txt w]
for {set round 1} {$round <= 4} {incr round} {
    set registers [dict create]
    dict for {sram ahead} $offset {
        dict set registers $sram [lindex [hang_sram $sram $ahead] 1]
    }
    estimate_parasitics -placement
    report_worst_slack -max
    set short 0
    set lines {}
    dict for {sram ahead} $offset {
        set pins [dict get $registers $sram]
        set clock_pin [$sram getName]/clk
        set slow [expr {[tcl::mathop::+ {*}[lmap pin $pins { arrival $pin max }]] / [llength $pins] - [arrival $clock_pin max]}]
        set fast [expr {[tcl::mathop::+ {*}[lmap pin $pins { arrival $pin min }]] / [llength $pins] - [arrival $clock_pin min]}]
        lappend lines [format "%-32s SS %6.1f ps  FF %6.1f ps ahead of %d registers" [$sram getName] $slow $fast [llength $pins]]
        if {$fast < 40} {
            dict set offset $sram [expr {$ahead + 25}]
            incr short
        }
    }
    if {!$short} break
}
puts $record "SRAM clock offset"
puts $record [join $lines \n]

# Timing with the tree
# The port delays count from the mean register arrival, so the SDC is read again once the
# tree exists.
set ::clock_tree_built 1
read_constraints flow/fmc/fmc_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

# Repair
# Data transition is repaired toward 100 ps, because the next stepping's limit is 100 ps.
# Hold is repaired with 5 ps beyond the 5 ps uncertainty, so that the scan links and the
# SRAM pins also hold at the next stepping's 10 ps.
repair_design -slew_margin 30
repair_timing -setup -setup_margin 5
# One round of hold repair stops with some thousand endpoints left (RSZ-0064), and a second
# round clears them. The scan links take about 16,000 hold buffers in all, near the default cap
# of 20% of the instances, so the cap is raised to 30%.
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Record
# The path objects of one find_timing_paths call are freed by the next, so each slack is
# read before the next search.
proc summary {corner side} {
    foreach clock {clk mgmt_clk} {
        set worst [get_property [lindex [find_timing_paths -path_delay $side -corner $corner -path_group $clock] 0] slack]
        set total 0.0
        set count 0
        foreach path [find_timing_paths -path_delay $side -corner $corner -path_group $clock \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
            set total [expr {$total + [get_property $path slack]}]
            incr count
        }
        lappend lines [format "%-3s %-5s %-9s worst %7.1f ps  total %9.1f ps  failing %d" $corner \
            [expr {$side eq "max" ? "setup" : "hold"}] $clock $worst $total $count]
    }
    return $lines
}
set lines [concat [summary ss max] [summary ss min] [summary ff min]]
foreach clock {clk mgmt_clk} {
    set slow [lmap pin [all_registers -clock $clock -clock_pins] { arrival $pin max }]
    set fast [lmap pin [all_registers -clock $clock -clock_pins] { arrival $pin min }]
    lappend lines [format "%-9s insertion SS %.0f to %.0f ps, FF %.0f to %.0f ps" $clock \
        [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
}
set buffers 0
set hold_area 0.0
set cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
    set area [expr {$area + $size}]
    if {[string match hold* [$inst getName]]} {
        incr buffers
        set hold_area [expr {$hold_area + $size}]
    }
}
lappend lines [format "cells %d, area %.0f um2, hold buffers %d (%.1f %% of cell area)" $cells $area $buffers \
    [expr {100 * $hold_area / $area}]]
puts $record [join $lines \n]
close $record
puts [read [set file [open $build/cts.txt]]][close $file]
report_path_classes $reports/cts_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.txt

save_stage cts
