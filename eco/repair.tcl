# FMC next stepping: repair round on the routed base

source flow/fmc/setup.tcl
source flow/lib/platform.tcl
source flow/lib/long_wires.tcl
set_thread_count $threads

set base [expr {[info exists ::env(FMC_BASE)] ? $::env(FMC_BASE) : "build/fmc"}]
read_db $base/final.odb
read_libraries {SS TT FF}
set_placement_padding -global -left $cell_padding -right $cell_padding
source $platform/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set record [open $build/eco.txt w]

# Base without fill
remove_fillers
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set taps [llength [lsearch -all -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] TAPCELL*]]
set counted [expr {[dict size $base_cells] - $taps}]
puts $record "base: [dict size $base_cells] instances without fill, $taps of them taps, $counted cells and macros"

# Frozen clock tree
# Every clock net is dont_touch, and so is every cell whose inputs are all clocks. Clock gates
# stay free, because their enables are data pins that the repair may have to buffer.
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    incr clock_nets
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set data 0
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ne "CLOCK"} {
                set data 1
            }
        }
        if {!$data} {
            $inst setDoNotTouch 1
        }
    }
}
puts $record "clock nets held: $clock_nets"

# Extracted timing
# The SDC is read once the wires are annotated, so that the port budgets count from the extracted
# mean clock arrival, as at sign-off. Read before them, the base's worst setup read 9 ps better
# than sign-off's. The parasitics are read again after it, because a load that is set after them
# is timed wrongly until then.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/base.spef
foreach corner {ss tt ff} {
    read_spef -corner $corner $build/base.spef
}
set ::clock_tree_built 1
read_constraints eco/fmc_eco_func.sdc
foreach corner {ss tt ff} {
    read_spef -corner $corner $build/base.spef
}
# Scan enable and test mode are left free, so that shift paths are repaired in the same round.
unset_case_analysis [get_ports {scan_en scan_mode}]

proc negative {paths} {
    lmap path $paths {
        set slack [get_property $path slack]
        if {$slack >= 0} continue
        set slack
    }
}

# Misses at each corner, in func and in shift (scan enable and test mode held at 1). The shift
# view keeps the func clocks, so only its hold and transition are recorded.
proc misses {label} {
    global record reports
    foreach {mode value} {func 0 shift 1} {
        set_case_analysis $value [get_ports {scan_en scan_mode}]
        foreach corner {ss tt ff} {
            set hold [negative [find_timing_paths -path_delay min -corner $corner \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
            set line [format "%-8s %-5s %-3s hold %5d endpoints, worst %6s ps" $label $mode $corner \
                [llength $hold] [expr {[llength $hold] ? [format %.1f [tcl::mathfunc::min {*}$hold]] : "none"}]]
            if {$mode eq "func"} {
                set setup [negative [find_timing_paths -path_delay max -corner $corner \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
                set worst [get_property [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack] 0] slack]
                append line [format "   setup %3d endpoints, worst %6.1f ps" [llength $setup] $worst]
            }
            set report $reports/eco_slew_${label}_${mode}_$corner.txt
            report_check_types -max_slew -violators -corner $corner > $report
            set slews [regexp -all -line {\(VIOLATED\)} [read [set file [open $report]]][close $file]]
            puts $record [format "%s   transition %4d pins" $line $slews]
        }
    }
    unset_case_analysis [get_ports {scan_en scan_mode}]
    flush $record
}
misses base
report_check_types -max_slew -max_capacitance -violators > $reports/eco_drv_base.txt

# Faster drivers for slow nets
# The driver of a net with a pin or port over 80 ps takes the SLVT cell of its own size, which
# keeps the footprint and adds no cell. The SLVT share stays far under its cap. A register
# instead takes the next drive strength of its own flavour, because an SLVT register's faster
# clock-to-output costs hold.
proc slow_drivers {limit} {
    set drivers {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        set pins [lmap bterm [$net getBTerms] { $bterm getName }]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        if {$driver eq ""} continue
        foreach name $pins {
            set pin [sta::find_pin $name]
            if {$pin eq "" || $pin eq "NULL"} continue
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $limit} {
                lappend drivers $driver
                break
            }
        }
    }
    return [lsort -unique $drivers]
}
proc speed_up {limit} {
    global db
    set count 0
    foreach inst [slow_drivers $limit] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isDoNotTouch]} continue
        set name [$master getName]
        if {[$master isSequential]} {
            if {![regexp {^(SDF[HL]x)([1-3])(_ASAP7_75t_\w+)$} $name -> kind drive flavour]} continue
            set name $kind[expr {$drive + 1}]$flavour
        } else {
            set name [regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL]
        }
        set faster [$db findMaster $name]
        if {$faster eq "NULL" || $faster eq $master} continue
        $inst swapMaster $faster
        incr count
    }
    return $count
}
proc added {label} {
    global record block
    set count [llength [$block getInsts]]
    if {[info exists ::instances]} {
        puts $record "$label: [expr {$count - $::instances}] cells added"
    }
    set ::instances $count
}
set db [ord::get_db]
added start
puts $record "drivers sped up: [speed_up 80]"

set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]

# Wires of the nets that the round changes
# The base's extracted wires hold only for the nets that the round leaves as they are. Without
# more, the round times a net that it makes, or that gains a new cell, without any wire
# (EST-0027), and the route then adds it: on the third ECO run four capture write-data paths that
# the round read at +14.9 ps or better read -17.8 to -13.7 ps at SS after the route, through four
# of its buffers. Each such net therefore gets the placement estimate of its wire (a Steiner tree
# on the platform's layer RC) after every step that changes nets, and every delay is found again,
# since the estimate alone does not tell the timer. Read on the third run's routed layout with
# this estimate on its 3,295 changed nets and the extraction on the rest, those four paths read
# -2.9 to +3.9 ps: the estimate finds about half of what the route took from them (12.5 to
# 17.8 ps were left). A lumped capacitance from the nets' half-perimeter, fitted on the same
# route's nets, found none of it (+16.3 to +23.2 ps), because it leaves out the wires' resistance.
proc estimate_new_wires {} {
    global block base_cells
    set nets [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $base_cells [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            dict set nets [$net getName] $net
        }
    }
    dict for {name net} $nets {
        set sta_net [sta::find_net $name]
        if {$sta_net eq "" || $sta_net eq "NULL"} {
            error "net $name of the round not found for its wire estimate"
        }
        est::estimate_parasitic_net $sta_net
    }
    sta::delays_invalid
    return [dict size $nets]
}
proc estimated {label} {
    global record
    puts $record "wires estimated after $label: [estimate_new_wires] nets"
}

# Incremental global route
# It starts before the round's first change to the netlist, so that its end routes every net that
# the round makes or changes. On the third ECO run it started after the wide nets were split, and
# 21 of the nets that the splits made, which nothing changed later, got no route guide and were
# left without a wire by the detailed router.
global_route -start_incremental

# Wide nets
# On the second ECO run 34 of the 71 pins over 100 ps at SS were loads of one net, net28177, a
# BUFx10 driving 46 scan enables in a 9 by 8 um box. On the base's wires its loads read 85.6 ps at
# SS; after the reroute 124.4 ps, with the wire's capacitance 12% and its resistance 1% higher than
# before: the new route put nearly all of the 50 fF behind 650 ohms (the driver's pi model), and no
# driver repairs that (a BUFx16f in its place still gave 111.0 ps, the base's BUFx10 in LVT 131.6
# ps). How much a net of that load reads depends on its route's shape, which the reroute does not
# keep. Every net with more than 32 loads whose worst load reads over 70 ps at SS on the base's
# wires, and whose driver has at least 40 ps of setup slack, gives its farther half of loads to a
# BUFx6f at their centre. The record names them.
set wide {}
set tight {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getITerms]] <= 33} continue
    set driver [net_driver $net]
    if {$driver eq "" || [[$driver getMaster] isBlock]} continue
    set worst 0
    foreach load [net_loads $net] {
        set slew [get_property [sta::find_pin [lindex $load 0]] slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    if {$worst <= 70} continue
    set out ""
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq $net} {
            set out [sta::find_pin [$driver getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {[setup_slack $out] < 40} {
        lappend tight [$net getName]
        continue
    }
    lappend wide [$net getName]
}
foreach name $wide {
    split_far $name BUFx6f_ASAP7_75t_SL wide_split
}
puts $record "wide nets split: [llength $wide] ([join $wide {, }])"
puts $record "wide nets left whole, under 40 ps of setup slack: [llength $tight] ([join $tight {, }])"
added "wide net splits"

# Repair
# Margins beyond the next stepping's limits, for the whole route that follows:
# - transition 20% (80 ps), as for the drivers above. The first ECO run repaired to 95 ps, and
#   its route left ten nets of drivers that the round had not added with 66 pins over 100 ps at
#   SS (100.3 to 120.6 ps; 33 of the pins on place27861, a BUFx10 of the scan enable tree). The
#   second repaired to 90 ps, and its route took eight such nets, besides the wide net above, to
#   100.1 to 104.1 ps at SS: six whose drivers the round had swapped to SLVT for reading 93.2 to
#   106.3 ps on the base's wires, and two register outputs (_019840_ and _000158_) that read 83.1
#   and 86.4 ps there, which the route raised by 25% and 20%. 80 ps with 25% added is 100 ps.
# - setup 25 ps: the wire estimate of the changed nets (see "Wires of the nets that the round
#   changes") left 12.5 to 17.8 ps to the route on the third run's worst paths.
# - hold 8 ps: the second route of the closing round took the worst hold at FF from the 15 ps
#   that its repair left to 7.0 ps, so a route of the same guides can move hold by 8 ps. On the
#   closing-round base, 8 ps took 35 hold cells and 3 ps took 5. (On the closure pass's base,
#   repaired to only 10 ps beyond 5 ps of uncertainty, 7 ps had taken 4,545 buffers.)
# The delay cells are freed for the hold repair only. Each covers about twice the hold of the
# smallest buffer, and the ECO's allowance counts cells, not area.
repair_design -slew_margin 20 -cap_margin 10
added "transition repair"
estimated "transition repair"
repair_timing -setup -setup_margin 25 -skip_gate_cloning
added "setup repair"
estimated "setup repair"

# Port buffers of failing setup paths
# A port buffer placed away from its pin leaves the pin's wire to the weak outside driver. Where a
# path from an input port still fails setup, its buffer moves to the pin's side of the core, and
# legalization finds it a site there. On the base, moving tap_valid's buffer from 31 um to 4 um
# off its pin gained 8.8 ps by placement estimate. The moved nets keep their old parasitics
# until the route.
set pulled {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    set bterm [$block findBTerm [get_full_name [get_property $path startpoint]]]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} continue
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} continue
    set inst [[lindex $loads 0] getInst]
    if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] ne "PLACED"} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    lappend pulled [$inst getName]
}
set pulled [lsort -unique $pulled]
puts $record "port buffers moved to their pins: [llength $pulled] ([join $pulled {, }])"

unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 8 -setup_margin 5
added "hold repair"
estimated "hold repair"

# Second pass
# Hold buffers load their nets and drive slowly themselves, so transition is repaired once more,
# and hold again behind it.
puts $record "drivers sped up: [speed_up 80]"
set_dont_use [get_lib_cells */HB*]
repair_design -slew_margin 20 -cap_margin 10
added "transition repair"
estimated "transition repair"

# Long port wires
# The transition repair leaves an output port whose wire alone is too slow (vrd_data[15] runs
# 120 um from its buffer to the pin). Such a port gets a buffer halfway along its wire.
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set slew [get_property [sta::find_pin [$bterm getName]] slew_max]
    if {$slew eq "" || $slew <= 95} continue
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} continue
    lassign [$driver getLocation] x y
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {min(max((2 * $x + [$box xMin] + [$box xMax]) / 4, [$core xMin]), [$core xMax]) / double($micron)}]
    set y [expr {min(max((2 * $y + [$box yMin] + [$box yMax]) / 4, [$core yMin]), [$core yMax]) / double($micron)}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [sta::find_net [[$bterm getNet] getName]] \
        -location [list $x $y] -buffer_name port_buffer
}
added "port buffers"

# Slow wires that the repair leaves
# The transition repair buffers a net by its own estimate of the wire, while a base net keeps the
# base's extraction in the round's view, so a net whose extracted wire is slower than that estimate
# can stay over the limit with no buffer added. On every ECO run net29353 (wire29354, a BUFx12f,
# to its one load place23436 77 um away, 17.1 fF of wire) read 106.3 ps at place23436/A at SS on
# the base's wires, 101.2 ps on the round's view once its driver had its SLVT twin, and 101.2 to
# 101.3 ps after each route: on the fifth run the last pin over 100 ps. Its driver's output reads
# 14 ps, so the wire's resistance makes the slew, and only a repeater shortens it. Every net of a
# base driver with a cell load over 95 ps on the round's view (at its slowest corner, SS), whose
# driver has at least 30 ps of setup slack at its output, gets a BUFx4 repeater halfway from the
# driver to the centre of its loads, or, with more than eight loads, at the centre of the farther
# half. The nets of new buffers are the next step's.
proc repeat_halfway {name} {
    global block core micron
    set net [$block findNet $name]
    set loads [net_loads $net]
    if {[llength $loads] > 8} {
        split_far $name BUFx4_ASAP7_75t_SL slow_wire_repeater
        return
    }
    set sx 0.0
    set sy 0.0
    foreach load $loads {
        set sx [expr {$sx + [lindex $load 1]}]
        set sy [expr {$sy + [lindex $load 2]}]
    }
    lassign [[net_driver $net] getLocation] x y
    set x [expr {min(max(($x + $sx / [llength $loads]) / 2, [$core xMin]), [$core xMax]) / double($micron)}]
    set y [expr {min(max(($y + $sy / [llength $loads]) / 2, [$core yMin]), [$core yMax]) / double($micron)}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [sta::find_net $name] \
        -location [list $x $y] -buffer_name slow_wire_repeater
}
set slow_wires {}
set slow_notes {}
set slow_kept {}
foreach inst [slow_drivers 95] {
    if {![dict exists $base_cells [$inst getName]] || [[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        set worst 0
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set slew [get_property [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
        if {$worst <= 95} continue
        if {[setup_slack [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]] < 30} {
            lappend slow_kept "[$net getName] [format %.1f $worst]"
            continue
        }
        lappend slow_wires [$net getName]
        lappend slow_notes "[$net getName] [format %.1f $worst]"
    }
}
foreach name $slow_wires {
    repeat_halfway $name
}
puts $record "slow wires of base drivers, a cell load over 95 ps at SS: [llength $slow_wires] with a repeater ([join $slow_notes {, }]); under 30 ps of setup slack, left: [llength $slow_kept] ([join $slow_kept {, }])"
added "slow wire repeaters"

# Long wires of new buffers
# The transition repair times the nets that it makes without wires (EST-0027) until the estimate
# after it, so a buffer that it adds can be left driving a long wire that it never saw. On the
# first ECO run, whose round estimated no wire at all, twelve such buffers
# (BUFx2 to BUFx4f, wire52961 to wire53081 among them, most on the scan enable tree) drove 52 to
# 91 um of net, and after the route 77 of the 143 pins over 100 ps at SS were their loads (101.9
# to 156.9 ps). Every net that a new buffer drives over more than 45 um (half-perimeter of its
# pins, under the 52 um of the shortest of those) is treated by what the second ECO run showed:
# - A BUFx4 repeater halfway from the driver to the centre of its loads leaves each half under
#   about 45 um, and on the second run it cleared those nets but two.
# - A net of more than eight loads gives only its farther half of loads to the repeater, placed at
#   their centre. On the second run the one repeater halfway along net52974 drove all 22 of its
#   clock gate test enables over 62 um, and 12 of them read 100.6 to 115.6 ps at SS.
# - A new buffer whose output has under 30 ps of setup slack on the round's view takes no repeater
#   but the strongest buffer, BUFx12f in SLVT, in its place. On the second run the repeater
#   wire_repeater53384, on a path that the round read at +3.9 ps with the repeater's cell in it,
#   took that path to -24.1 ps at SS after the route (its cell 40 ps, the unseen wires of the new
#   nets the rest).
lassign [repeat_long_wires $base_cells] long split strengthened
puts $record "long wires of new buffers: [llength $long] with a repeater, $split of them on their farther half ([join $long {, }])"
puts $record "long wires of new buffers under 30 ps of setup slack, driven by BUFx12f instead: [llength $strengthened] ([join $strengthened {, }])"
added "repeaters"
estimated "repeaters"

# Setup once more
# The repeaters and the stronger buffers change the delays of the paths through them, so setup is
# repaired again at the round's margin before the last hold repair.
set_dont_use [get_lib_cells */HB*]
repair_timing -setup -setup_margin 25 -skip_gate_cloning
added "setup repair"
estimated "setup repair"
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 8 -setup_margin 5
added "hold repair"
estimated "hold repair"

# Legalization
# Only new cells and cells that changed width move: every other cell is locked for the placer
# and released again after it.
proc legalize {} {
    global block base_cells pulled db
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $base_cells $name] || $name in $pulled} continue
        set before [$db findMaster [lindex [dict get $base_cells $name] 0]]
        if {[$before getWidth] == [[$inst getMaster] getWidth]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Lengths of the new buffers' wires before each legalization, for the pass after it
proc new_wire_lengths {} {
    global block base_cells
    set lengths [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $base_cells [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
            set box [$net getTermBBox]
            dict set lengths [$inst getName] [expr {[$box dx] + [$box dy]}]
        }
    }
    return $lengths
}
set lengths_before [new_wire_lengths]
legalize
estimated "legalization"

# Long wires after legalization
# Legalization moves the new buffers, and their wires with them, after the long-wire rule has read
# them, and the swap stage has no faster twin for a new buffer that is already SLVT. So after each
# legalization the rule takes again the nets of new buffers that it made longer than 45 um, and a
# new BUFx2 or BUFx3 that drives more than 40 um takes BUFx4. A net that was already over 45 um
# before the legalization is left: the rule has treated it, and one whose loads alone spread over
# 45 um stays long whatever it adds. On the mended RTL's base, taking every net again never
# settled (still changing after four legalizations), so the passes also stop after four.
proc long_wires_again {label} {
    global record block base_cells micron db lengths_before
    set before [dict create]
    set treated $base_cells
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $base_cells $name]} continue
        dict set before $name [[$inst getMaster] getName]
        if {[dict exists $lengths_before $name] && [dict get $lengths_before $name] > 45 * $micron} {
            dict set treated $name 1
        }
    }
    lassign [repeat_long_wires $treated] long split strengthened
    set stronger [$db findMaster BUFx4_ASAP7_75t_SL]
    set sized {}
    foreach inst [$block getInsts] {
        if {[dict exists $base_cells [$inst getName]] || ![regexp {^BUFx[23]_} [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
            set box [$net getTermBBox]
            if {[$box dx] + [$box dy] <= 40 * $micron} continue
            $inst swapMaster $stronger
            lappend sized [$net getName]
        }
    }
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $base_cells $name]} continue
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            incr changed
        }
    }
    puts $record "long wires of new buffers after $label: [llength $long] with a repeater ([join $long {, }]); driven by BUFx12f instead: [llength $strengthened]; $changed cells added or changed; BUFx2 or BUFx3 over 40 um sized to BUFx4: [llength $sized] ([join $sized {, }])"
    added "repeaters after $label"
    estimated "repeaters after $label"
    set lengths_before [new_wire_lengths]
    return $changed
}
long_wires_again "the first legalization"

# Setup and hold on the legal places
# Legalization moves the new cells off the places that the repair gave them, and their wires
# with them. On a trial of this round the capture write-data paths of banks 0 and 2 read 21.9 to
# 48.4 ps at SS after it, under the 25 ps margin, so setup and hold are repaired once more and
# the cells that this changes are legalized again.
set_dont_use [get_lib_cells */HB*]
repair_timing -setup -setup_margin 25 -skip_gate_cloning
added "setup repair"
unset_dont_use [get_lib_cells */HB*]
estimated "setup repair"
repair_timing -hold -hold_margin 8 -setup_margin 5
added "hold repair"
set lengths_before [new_wire_lengths]
legalize
estimated "legalization"
set passes 0
while {[long_wires_again "legalization [incr passes]"] > 0} {
    legalize
    estimated "legalization"
    if {$passes == 4} {
        puts $record "long wires of new buffers: still changing after four passes, left as the last legalization placed them"
        break
    }
}

# Change against the base
set added 0
set resized 0
set moved 0
set names [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set names $name 1
    if {![dict exists $base_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $base_cells $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
set removed [llength [lmap name [dict keys $base_cells] { if {[dict exists $names $name]} continue; set name }]]
foreach {what count} [list added $added removed $removed resized $resized moved $moved] {
    puts $record [format "cells %-8s %5d  %.2f%% of %d" $what $count [expr {100.0 * $count / $counted}] $counted]
}

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
# Every net that the route needs has a guide, or the round stops (eco/open_nets.tcl).
source eco/open_nets.tcl
stop_on_open_nets $block guide
misses repaired
set_case_analysis 0 [get_ports {scan_en scan_mode}]
puts $record "func setup endpoints at SS under 25 ps: [llength [find_timing_paths -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1 -slack_max 25]], under 10 ps: [llength [find_timing_paths -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1 -slack_max 10]]"
unset_case_analysis [get_ports {scan_en scan_mode}]
report_checks -path_delay max -corner ss -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/eco_setup_ss.txt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_drv_repaired.txt

# Every signal and clock wire is removed and the guides stay, so the route stage routes the whole
# design again. Routing only the changed nets on the routed base ran into over a million markers.
set wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr wires
}
puts $record "wires removed from $wires nets"
close $record
save_stage eco
puts [read [set file [open $build/eco.txt]]][close $file]
