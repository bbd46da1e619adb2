# FMC clock trees and SRAM clock offsets, at SS and FF

source flow/fmc/setup.tcl
source flow/lib/platform.tcl
source flow/lib/report.tcl
set_thread_count $threads

load_stage place {SS FF}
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

# Clock gate clones
# A gated group of up to 264 registers spreads over as much as 190 um of the die, because its
# registers follow their data (the delay line follows the tap bus). The builder grows the whole
# group's subtree from the one gate, and leaves long wires with up to 210 ps of transition at SS
# and gated registers up to 200 ps later than the free tree. Each gate is therefore cloned, one
# copy for each cluster of at most 32 registers, placed at the centre of its cluster. The main
# tree then reaches every copy like a register, the subtrees stay local, and the copies share the
# gate's enable and test enable. A cluster also spans at most 40 um in width plus height, since
# the registers of some groups are spread thin (the capture read register feeds all eight banks).
# The copies are ICGx2, which drive a cluster without a buffer.
proc split_sinks {sinks size span} {
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] == 1 || ([llength $sinks] <= $size && $width + $height <= $span)} {
        return [list $sinks]
    }
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [split_sinks [lrange $sorted $half end] $size $span]]
}

set clone_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set gates [lmap inst [$block getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set clones 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [list {*}[[$iterm getInst] getLocation] $iterm]
        }
    }
    $gate swapMaster $clone_master
    set index 0
    foreach cluster [split_sinks $sinks 32 [ord::microns_to_dbu 40]] {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $cluster { lindex $sink 0 }]] / [llength $cluster]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $cluster { lindex $sink 1 }]] / [llength $cluster]}]
        if {$index == 0} {
            $gate setLocation $x $y
            incr index
            continue
        }
        set clone [odb::dbInst_create $block $clone_master [$gate getName]_clone_$index]
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$gated getName]_clone_$index]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach sink $cluster {
            set iterm [lindex $sink 2]
            $iterm disconnect
            $iterm connect $net
        }
        incr index
        incr clones
    }
}
puts "clock gates [llength $gates], clones $clones"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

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
    -macro_clustering_size 10 \
    -macro_clustering_max_diameter 30 \
    -distance_between_buffers 60 \
    -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Clock port repeaters
# The builder drives its roots straight from the clock pins, 190 um from the clk pin to the
# root of the gated tree with 148 ps of transition at SS. Each pin gets a strong buffer beside
# it and repeaters every 60 um toward each far root.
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
# Slow tree nets
# A few lower tree nets still drive about ten leaf buffers over 30 to 50 um, at up to 62 ps of
# transition at TT, where sign-off allows 60 ps. Each net with a load over 55 ps at SS gets a
# copy of its driver, fed from the same net, for one half of its loads, split across the
# longer side of their box.
proc split_slow_nets {limit} {
    set block [ord::get_db_block]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set loads {}
        set slow 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            lappend loads [list {*}[[$iterm getInst] getLocation] $iterm]
            set slew [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
            if {$slew ne "" && $slew > $limit} {
                set slow 1
            }
        }
        if {!$slow || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $loads] < 2} continue
        set halves [split_sinks $loads [expr {([llength $loads] + 1) / 2}] [ord::microns_to_dbu 1000]]
        set far [lindex $halves end]
        set x [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 0 }]] / [llength $far]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 1 }]] / [llength $far]}]
        set copy [odb::dbInst_create $block [$driver getMaster] clock_split_[incr ::split_count]]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        set copy_net [odb::dbNet_create $block clock_split_net_$::split_count]
        $copy_net setSigType CLOCK
        [$copy findITerm Y] connect $copy_net
        foreach load $far {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $copy_net
        }
        incr split
    }
    return $split
}

set split_count 0
report_worst_slack -max
puts "slow tree nets split: [split_slow_nets 55.0]"
estimate_parasitics -placement

# Long clock stubs
# A branch buffer of the gate tree can end up beside a macro, on the far side from its loads. One
# such net ran 92 um from its BUFx24 to two leaf buffers beyond the mirror banks. The placement
# estimate gave 48 ps at SS, but the router took it around the banks on 149 um of wire, and it
# came out at 116 ps. A load farther than 60 um from its driver is therefore reached through
# repeaters about every 60 um, each set clear of the macros.
proc clear_of_macros {x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set margin [ord::microns_to_dbu 1.5]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    set inside {{x y boxes} {
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                return $box
            }
        }
        return ""
    }}
    for {set step 0} {$step < 4} {incr step} {
        set box [apply $inside $x $y $boxes]
        if {$box eq ""} break
        lassign $box x0 y0 x1 y1
        set best ""
        foreach exit [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
            lassign $exit ex ey
            if {$ex < [$core xMin] || $ex > [$core xMax] - 5000 || $ey < [$core yMin] || $ey > [$core yMax] - 1000} continue
            set cost [expr {abs($ex - $x) + abs($ey - $y) + ([apply $inside $ex $ey $boxes] eq "" ? 0 : 1000000)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $ex $ey]
            }
        }
        lassign $best cost x y
    }
    return [list $x $y]
}

proc repeat_long_stubs {limit} {
    global stub_count
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
    set repeated 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} continue
        lassign [$driver getLocation] dx dy
        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [$iterm getBBox]
            if {abs([$pin xMin] - $dx) + abs([$pin yMin] - $dy) > $limit} {
                lappend far [list [$pin xMin] [$pin yMin] $iterm]
            }
        }
        if {![llength $far]} continue
        foreach group [split_sinks $far 1000 [ord::microns_to_dbu 40]] {
            set tx [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / [llength $group]}]
            set ty [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
            set count [expr {max(1, int(ceil(double(abs($tx - $dx) + abs($ty - $dy)) / $limit)) - 1)}]
            set source $net
            for {set index 1} {$index <= $count} {incr index} {
                set fraction [expr {double($index) / ($count + 1)}]
                lassign [clear_of_macros [expr {round($dx + ($tx - $dx) * $fraction)}] \
                    [expr {round($dy + ($ty - $dy) * $fraction)}]] x y
                set repeater [odb::dbInst_create $block $master clock_stub_repeater_[incr stub_count]]
                $repeater setLocation $x $y
                $repeater setPlacementStatus PLACED
                [$repeater findITerm A] connect $source
                set source [odb::dbNet_create $block clock_stub_net_$stub_count]
                $source setSigType CLOCK
                [$repeater findITerm Y] connect $source
            }
            foreach load $group {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $source
            }
            incr repeated
        }
    }
    return $repeated
}

set stub_count 0
puts "long clock stubs repeated: [repeat_long_stubs [ord::microns_to_dbu 60]]"
estimate_parasitics -placement

# Latency balance
# The gated registers, behind a gate copy and its own leaf buffer, come out about 60 ps later
# than the free tree at SS, while port budgets count from the mean register arrival and most
# port registers sit on the free tree. Each clock is therefore balanced toward the 75th
# percentile of its register arrivals at SS. Walking down from the clock pin, each branch gets
# a chain of delay buffers in front of it for the time that its latest leaf net still lacks,
# so most of the delay lands high in the tree and few buffers are needed. A leaf net later
# than the target gets nothing. A BUFx4 in the chain adds about 28 ps at SS, and a second
# pass tops up what the first left short.
proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc tree_output {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        return [[$inst findITerm GCLK] getNet]
    }
    if {[regexp {^(BUF|INV)} $master]} {
        return [[$inst findITerm Y] getNet]
    }
    return "NULL"
}

# Latest register arrival at SS below each tree net, in ps
proc latest_below {net} {
    global latest
    set found ""
    foreach iterm [clock_loads $net] {
        set next [tree_output $iterm]
        if {$next ne "NULL"} {
            set time [latest_below $next]
        } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            set time [get_property [sta::find_pin [[$iterm getInst] getName]/CLK] arrival_max_rise]
        } else {
            continue
        }
        if {$time ne "" && ($found eq "" || $time > $found)} {
            set found $time
        }
    }
    dict set latest $net $found
    return $found
}

proc delay_chain {iterm count} {
    global balance_count
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    lassign [[$iterm getInst] getLocation] x y
    set x [expr {max($x, [[$block getCoreArea] xMin] + 1000 * ($count + 1))}]
    set source [$iterm getNet]
    $iterm disconnect
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block $master clock_delay_[incr balance_count]]
        $buffer setLocation [expr {$x - 1000 * ($index + 1)}] $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $source
        set source [odb::dbNet_create $block clock_delay_net_$balance_count]
        $source setSigType CLOCK
        [$buffer findITerm Y] connect $source
    }
    $iterm connect $source
}

proc balance {net target step} {
    global latest
    set inserted 0
    foreach iterm [clock_loads $net] {
        set next [tree_output $iterm]
        if {$next eq "NULL" || [dict get $latest $next] eq ""} continue
        set count [expr {int(($target - [dict get $latest $next]) / $step)}]
        if {$count > 0} {
            delay_chain $iterm $count
            incr inserted $count
        }
        incr inserted [balance $next [expr {$target - max(0, $count) * $step}] $step]
    }
    return $inserted
}

set balance_count 0
set balance_step 28.0
set balance_target [dict create]
foreach round {1 2} {
    report_worst_slack -max
    foreach port {clk mgmt_clk} {
        if {$round == 1} {
            set arrivals [lsort -real [lmap pin [all_registers -clock $port -clock_pins] { get_property $pin arrival_max_rise }]]
            dict set balance_target $port [lindex $arrivals [expr {int(0.75 * [llength $arrivals])}]]
        }
        set target [dict get $balance_target $port]
        set root [[[ord::get_db_block] findBTerm $port] getNet]
        set latest [dict create]
        latest_below $root
        set inserted [balance $root $target $balance_step]
        puts [format "latency balance %s round %d: target %.0f ps at SS, %d delay buffers" $port $round $target $inserted]
    }
    estimate_parasitics -placement
}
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
# its registers at SS, through a buffer beside the pin. A tap more than 40 um from the pin is
# reached through repeaters, whose delay counts toward the offset.
proc tap_for {registers target} {
    set tap ""
    foreach node [tree_above [lindex $registers 0]] {
        lassign $node net driver_pin
        if {$driver_pin eq "" || [arrival $driver_pin max] <= $target} {
            set tap $net
        }
    }
    return $tap
}

proc tap_distance {tap sram} {
    set pin [[$sram findITerm clk] getBBox]
    foreach iterm [$tap getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            return [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
        }
    }
    return 0
}

proc hang_sram {sram offset} {
    global sram_buffer
    set block [ord::get_db_block]
    set registers [feeding_registers $sram]
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $registers { arrival $pin max }]] / [llength $registers]}]
    set step [ord::microns_to_dbu 40]
    set tap [tap_for $registers [expr {$mean - $offset - $sram_buffer(delay)}]]
    set repeaters [expr {int([tap_distance $tap $sram] / $step)}]
    set tap [tap_for $registers [expr {$mean - $offset - ($repeaters + 1) * $sram_buffer(delay)}]]
    set repeaters [expr {int([tap_distance $tap $sram] / $step)}]

    set name [$sram getName]_clock_buffer
    set buffer [$block findInst $name]
    set pin [[$sram findITerm clk] getBBox]
    if {$buffer eq "NULL"} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer(cell)] $name]
        set macro [$sram getBBox]
        set x [expr {[$sram getOrient] eq "MY" ? [$macro xMax] + 2000 : [$macro xMin] - 3000}]
        $buffer setLocation $x [$pin yMin]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block [$sram getName]_clock]
        $output setSigType CLOCK
        [$buffer findITerm Y] connect $output
        [$sram findITerm clk] connect $output
    }

    # Repeaters of an earlier round
    set input [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    while {$input ne "NULL" && [string first "[$sram getName]_clock_repeated_" [$input getName]] == 0} {
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} {
                set repeater [$iterm getInst]
            }
        }
        set next [[$repeater findITerm A] getNet]
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $input
        set input $next
    }

    set source $tap
    foreach iterm [$tap getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] tx ty
        }
    }
    set bx [lindex [$buffer getLocation] 0]
    set by [lindex [$buffer getLocation] 1]
    for {set index 1} {$index <= $repeaters} {incr index} {
        set fraction [expr {double($index) / ($repeaters + 1)}]
        set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer(repeater)] \
            [$sram getName]_clock_repeater_$index]
        $repeater setLocation [expr {round($tx + ($bx - $tx) * $fraction)}] [expr {round($ty + ($by - $ty) * $fraction)}]
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $source
        set source [odb::dbNet_create $block [$sram getName]_clock_repeated_$index]
        $source setSigType CLOCK
        [$repeater findITerm Y] connect $source
    }
    [$buffer findITerm A] connect $source
    return [list $mean $registers]
}

# SRAM clocks
# Each macro must see its clock at least 40 ps ahead of its registers at FF, which is about
# 70 ps at SS. We aim for 80 ps at SS, counting 18 ps for the BUFx6f beside the pin, and move a
# macro that still misses at FF 25 ps further up the tree, for at most four rounds. The taps
# load their tree nets, so each round also splits the nets that this slows.
set sram_buffer(cell) BUFx6f_ASAP7_75t_L
set sram_buffer(repeater) BUFx12f_ASAP7_75t_L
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
    puts "slow tree nets split after the SRAM taps: [split_slow_nets 55.0]"
    estimate_parasitics -placement
    puts "long clock stubs repeated after the SRAM taps: [repeat_long_stubs [ord::microns_to_dbu 60]]"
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
close $record
puts [read [set file [open $build/cts.txt]]][close $file]

save_stage cts

