# FMC scan chains, stitched by clock arrival and location

source flow/fmc/setup.tcl
source flow/lib/platform.tcl
set_thread_count $threads

load_stage cts FF
set block [ord::get_db_block]

# Clock arrivals at FF, where hold is tightest
set ::clock_tree_built 1
read_constraints flow/fmc/fmc_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layers {M5 M6 M7}
estimate_parasitics -placement

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc bterm {name} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string map {\\ {}} [$bterm getName]] eq $name} {
            return $bterm
        }
    }
    error "no port $name"
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

# Clock domains
# Walk each clock port's net through clock gates and buffers. A gated flop belongs to its master
# clock.
set domain [dict create]
foreach clock {clk mgmt_clk} {
    set nets [list [[bterm $clock] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                dict set domain $inst $clock
            } elseif {[string match ICG* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
}
set unclocked [lmap inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $domain $inst]} continue
    $inst getName
}]
if {[llength $unclocked]} {
    error "[llength $unclocked] scan flops are on neither clock, the first: [lindex $unclocked 0]"
}

# Synchronizer pairs
# A synchronizer's first stage must feed its second stage and nothing else, so the chain goes
# from each first stage straight into its own second stage, and the pair is stitched as one unit.
set second_stage [dict create]
foreach inst [dict keys $domain] {
    if {![regexp {\.stage1(\\\[\d+\\\])?\$} [$inst getName]]} continue
    set next ""
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
                set next $load
            } elseif {[regexp {^(BUF|INV)} $master] && [$iterm isInputSignal]} {
                lappend nets [[$load findITerm Y] getNet]
            }
        }
    }
    if {$next eq ""} {
        error "synchronizer stage [$inst getName] drives no second stage"
    }
    dict set second_stage $inst $next
}

# Scan units
# One unit is a flop, or a synchronizer pair, with its location in um and its clock arrival
# in ps.
set units [dict create clk {} mgmt_clk {}]
set arrival [dict create]
set paired [dict values $second_stage]
dict for {inst clock} $domain {
    dict set arrival $inst [get_property [sta::find_pin [$inst getName]/CLK] arrival_min_rise]
}
dict for {inst clock} $domain {
    if {$inst in $paired} continue
    set members [list $inst]
    if {[dict exists $second_stage $inst]} {
        lappend members [dict get $second_stage $inst]
    }
    lassign [$inst getLocation] x y
    dict lappend units $clock [list [microns $x] [microns $y] $members [dict get $arrival $inst]]
}

# Chain order
# A scan link into a flop that is clocked later than its source needs hold buffers, and the
# clock arrivals at FF spread over more than 100 ps between the gated trees and the free tree.
# Each domain is therefore cut into vertical strips of equal flop count, one chain a strip,
# and a chain passes through its strip once for each 20 ps step of clock arrival, latest
# first, alternately northward and southward. Links inside a step see at most 20 ps of skew,
# and links between steps run toward an earlier clock. Within a pass, flops are taken in
# horizontal bands, alternately west to east and east to west. A band of
# sqrt(2 * area / flops) keeps the path short in dense and sparse areas alike.
set arrival_step 20.0
proc order_half {units ascending} {
    if {[llength $units] < 2} {
        return $units
    }
    set xs [lmap unit $units { lindex $unit 0 }]
    set ys [lmap unit $units { lindex $unit 1 }]
    set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]))}]
    set band [expr {max(0.27, sqrt(2 * $area / [llength $units]))}]
    set bands [dict create]
    foreach unit $units {
        dict lappend bands [expr {int([lindex $unit 1] / $band)}] $unit
    }
    set keys [lsort -integer [dict keys $bands]]
    if {!$ascending} {
        set keys [lreverse $keys]
    }
    set ordered {}
    set eastward 1
    foreach key $keys {
        set row [lsort -real -index 0 [dict get $bands $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend ordered {*}$row
        set eastward [expr {!$eastward}]
    }
    return $ordered
}

proc weight {units} {
    set count 0
    foreach unit $units {
        incr count [llength [lindex $unit 2]]
    }
    return $count
}

proc cut_strips {units count} {
    set units [lsort -real -index 0 $units]
    set total [weight $units]
    set strips {}
    set strip {}
    set taken 0
    foreach unit $units {
        lappend strip $unit
        incr taken [llength [lindex $unit 2]]
        if {[llength $strips] < $count - 1 && $taken >= round(double($total) * ([llength $strips] + 1) / $count)} {
            lappend strips $strip
            set strip {}
        }
    }
    lappend strips $strip
    return $strips
}

proc order_strip {strip} {
    global arrival_step
    set passes [dict create]
    foreach unit $strip {
        dict lappend passes [expr {int([lindex $unit 3] / $arrival_step)}] $unit
    }
    set flops {}
    set northward 1
    foreach step [lsort -integer -decreasing [dict keys $passes]] {
        foreach unit [order_half [dict get $passes $step] $northward] {
            lappend flops {*}[lindex $unit 2]
        }
        set northward [expr {!$northward}]
    }
    return $flops
}

# Chains 0 to 15 on clk and 16 and 17 on mgmt_clk. Port pairs and strips are both taken from
# west to east, so each chain runs to its nearest ports.
proc port_pairs {first last} {
    set pairs {}
    for {set index $first} {$index <= $last} {incr index} {
        set x 0
        foreach prefix {scan_in scan_out} {
            set box [[bterm "$prefix\[$index\]"] getBBox]
            set x [expr {$x + [$box xMin]}]
        }
        lappend pairs [list $index $x]
    }
    return [lmap pair [lsort -integer -index 1 $pairs] { lindex $pair 0 }]
}

set chains [dict create]
foreach {clock first last} {clk 0 15 mgmt_clk 16 17} {
    set strips [cut_strips [dict get $units $clock] [expr {$last - $first + 1}]]
    foreach index [port_pairs $first $last] strip $strips {
        dict set chains $index [order_strip $strip]
    }
}

# Stitching
# SDFH has only QN, so the shifted data is inverted at every flop.
set removed_nets {}
set input_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
dict for {index flops} $chains {
    set head [[bterm "scan_in\[$index\]"] getNet]
    set buffer [odb::dbInst_create $block $input_buffer scan_in_buffer_$index]
    set port [[bterm "scan_in\[$index\]"] getBBox]
    $buffer setLocation [$port xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $head
    set previous [odb::dbNet_create $block scan_in_buffered_$index]
    [$buffer findITerm Y] connect $previous
    foreach flop $flops {
        set si [$flop findITerm SI]
        set old [$si getNet]
        $si disconnect
        if {$old ne "NULL"} {
            lappend removed_nets $old
        }
        $si connect $previous
        set previous [output_net $flop QN]
    }

    # The output buffer of scan_out was left on a tie cell at synthesis.
    set tail [[bterm "scan_out\[$index\]"] getNet]
    foreach iterm [$tail getITerms] {
        if {[$iterm isOutputSignal]} {
            set a [[$iterm getInst] findITerm A]
            lappend removed_nets [$a getNet]
            $a disconnect
            $a connect $previous
        }
    }
}

# Orphans
# Buffers and ties that drove only the old scan inputs are removed, back to the flop outputs.
set removed 0
while {[llength $removed_nets]} {
    set net [lindex $removed_nets 0]
    set removed_nets [lrange $removed_nets 1 end]
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || $driver eq ""} continue
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|TIE)} $master]} continue
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend removed_nets [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
}

# Scan enable
set scan_enable_loads 0
foreach inst [dict keys $domain] {
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
        error "[$inst getName] has no scan enable"
    }
    incr scan_enable_loads
}

# Record
set record [open $build/scan.txt w]
set lengths {}
dict for {index flops} [lsort -stride 2 -integer -index 0 $chains] {
    set wire 0.0
    set changes 0
    set previous ""
    set previous_arrival 0
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set clock_arrival [dict get $arrival $flop]
        if {$previous ne ""} {
            lassign $previous px py
            set wire [expr {$wire + abs($x - $px) + abs($y - $py)}]
            if {$clock_arrival > $previous_arrival + 10} {
                incr changes
            }
        }
        set previous [list $x $y]
        set previous_arrival $clock_arrival
    }
    lappend lengths [llength $flops]
    puts $record [format "chain %2d  %-8s %5d flops  %7.0f um flop to flop  %4d links into a clock over 10 ps later" $index \
        [dict get $domain [lindex $flops 0]] [llength $flops] [microns [expr {round($wire)}]] $changes]
}
puts $record "scan flops [dict size $domain], removed buffers and ties $removed"
close $record
puts [read [set file [open $build/scan.txt]]][close $file]

set order [open $build/scan_chains.txt w]
dict for {index flops} [lsort -stride 2 -integer -index 0 $chains] {
    puts $order "chain $index [llength $flops]"
    foreach flop $flops {
        puts $order [$flop getName]
    }
}
close $order

# Legalize
detailed_placement
check_placement -verbose

save_stage scan
