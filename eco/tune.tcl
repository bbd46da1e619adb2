# FMC next stepping: threshold-voltage swap on the ECO's routed database
#
# The kit's LVT, RVT and SLVT cells share their outline and pin shapes, so a cell can take its
# SLVT twin with no change to placement or wiring. On the routed ECO database this stage swaps:
# - the cells on setup paths under 5 ps at SS, as the base's tune stage does (10 ps there), and
# - the driver of each net with a pin over 97 ps of transition at any corner (the next
#   stepping's limit is 100 ps; the route leaves the repair round's estimate behind).
# Clock gates, clock tree cells and macros keep their masters, so the tree stays as routed, and so
# does a cell with little hold slack. A register keeps its master unless it drives a slow net or
# starts a setup path that is still under the margin once every other cell on it has been swapped:
# its SLVT twin drives harder and has a shorter clock-to-output delay (on the fourth ECO run's
# routed layout, 14.6 ps at SS at the start of the worst path). The twin has the same function and
# pins, so the frozen logic, the register's name and its clock pin stay; the hold guard below, read
# again with the twin in place, keeps its scan link and every path into and out of it safe. The
# swaps are written to a list, and a second session (tune_apply.tcl) applies them to the routed
# database, because extraction drops the router's patches from the database in memory.

source flow/fmc/setup.tcl
source flow/lib/platform.tcl
set_thread_count $threads

load_stage route {SS TT FF}
source $platform/setRC.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set record [open $build/tune.txt w]

# Extracted timing, with the SDC read on the extracted wires as at sign-off
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
foreach corner {ss tt ff} {
    read_spef -corner $corner $build/route.spef
}
set ::clock_tree_built 1
read_constraints eco/fmc_eco_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
foreach corner {ss tt ff} {
    read_spef -corner $corner $build/route.spef
}

proc summary {label} {
    global record
    foreach clock {clk mgmt_clk} {
        foreach {corner side} {ss max ss min tt min ff min} {
            set path [lindex [find_timing_paths -path_delay $side -corner $corner -path_group $clock] 0]
            puts $record [format "%-7s %-3s %-5s %-9s worst %7.1f ps" $label $corner \
                [expr {$side eq "max" ? "setup" : "hold"}] $clock [get_property $path slack]]
        }
    }
    foreach corner {ss tt ff} {
        set report $::reports/tune_slew_${label}_$corner.txt
        report_check_types -max_slew -violators -corner $corner > $report
        set slews [regexp -all -line {\(VIOLATED\)} [read [set file [open $report]]][close $file]]
        puts $record [format "%-7s %-3s pins over the transition limit %d" $label $corner $slews]
    }
    flush $record
}
summary routed

# The SLVT twin of a cell that may take one, or "" where the cell keeps its master. A flip-flop
# (its clock pin on the tree) may take one only where the caller asks for registers.
proc twin_of {inst {registers 0}} {
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [$inst isDoNotTouch]} { return "" }
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} { return "" }
    if {[regexp {^(ICG|DHL|DLL|TIE)} $master]} { return "" }
    set register [regexp {^(DFF|SDF)} $master]
    if {$register && !$registers} { return "" }
    foreach iterm [$inst getITerms] {
        if {$register && [[$iterm getMTerm] getName] eq "CLK"} continue
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return "" }
    }
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
    if {![llength $twin]} { return "" }
    return [lindex $twin 0]
}

# A faster cell takes hold from the paths through it, so a cell whose output has less than 8 ps
# of hold slack at any corner (the ECO's hold margin before the route) keeps its master.
set hold_guard 8
set kept_for_hold 0
set swapped [dict create]
proc swap {inst {registers 0}} {
    global swapped hold_guard kept_for_hold
    if {[dict exists $swapped [$inst getName]]} { return 0 }
    set twin [twin_of $inst $registers]
    if {$twin eq ""} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "" || $pin eq "NULL"} continue
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $hold_guard} {
            incr kept_for_hold
            return 0
        }
    }
    set master [[$inst getMaster] getName]
    dict set swapped [$inst getName] $master
    replace_cell [get_cells [$inst getName]] $twin
    if {$registers && [regexp {^(DFF|SDF)} $master]} {
        # A register's twin also has its own setup and hold times at its data and scan inputs, so
        # every pin but the clock is read again with the twin in place, and the register goes
        # back to its master where one is under the guard.
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {$name eq "CLK" || [$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
            set pin [sta::find_pin [$inst getName]/$name]
            if {$pin eq "" || $pin eq "NULL"} continue
            set slack [get_property $pin slack_min]
            if {$slack ne "" && $slack < $hold_guard} {
                replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
                dict unset swapped [$inst getName]
                incr kept_for_hold
                return 0
            }
        }
    }
    return 1
}

# Transition: the driver of each slow net, corner by corner. The limit is lowered to the margin
# for the report that finds them, and set back to the next stepping's 100 ps after it.
set margin_slew 97
set_max_transition $margin_slew [current_design]
foreach corner {ss tt ff} {
    set count 0
    set pins 0
    set report $reports/tune_slow_$corner.txt
    report_check_types -max_slew -violators -corner $corner > $report
    foreach line [split [read [set file [open $report]]][close $file] \n] {
        if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)} $line -> name limit slew slack]} continue
        if {$slew <= $margin_slew} continue
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} {
            set net [$bterm getNet]
        } else {
            set pin [sta::find_pin $name]
            if {$pin eq "" || $pin eq "NULL"} {
                error "a slow pin that is neither a port nor a cell pin: $name"
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set net [[$inst findITerm [lindex [split $name /] end]] getNet]
        }
        incr pins
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr count [swap [$iterm getInst] 1]
            }
        }
    }
    puts $record "transition at $corner: $pins pins over $margin_slew ps (limit 100 ps), $count drivers swapped to SLVT"
}
set_max_transition 100 [current_design]

# Setup: every swappable cell on a path under the margin at SS, pass by pass, then the registers
# that start the paths left under it
set margin 5
set swapped_registers {}
for {set pass 1} {$pass <= 20} {incr pass} {
    set paths [find_timing_paths -path_delay max -corner ss -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $margin]
    if {![llength $paths]} break
    # The cells are gathered before any swap, because a swap and the hold query behind it update
    # the timing and leave the paths found before them invalid.
    set cells {}
    foreach path $paths {
        foreach point [get_property $path points] {
            lappend cells [get_cells -of_objects [get_property $point pin]]
        }
    }
    set count 0
    foreach cell [lsort -unique $cells] {
        incr count [swap [sta::sta_to_db_inst $cell]]
    }
    puts $record "setup pass $pass: [llength $paths] endpoints under $margin ps at SS, $count cells swapped to SLVT"
    if {$count > 0} continue
    # Every other cell on these paths has its twin or must keep its master: the registers that
    # start them come next, gathered before any swap as above.
    set starts {}
    foreach path $paths {
        set start [get_property $path startpoint]
        if {[get_property $start is_port]} continue
        lappend starts [get_cells -of_objects $start]
    }
    set starts [lsort -unique $starts]
    set registers 0
    foreach cell $starts {
        set inst [sta::sta_to_db_inst $cell]
        if {[swap $inst 1]} {
            incr registers
            lappend swapped_registers [$inst getName]
        }
    }
    puts $record "setup pass $pass: [llength $starts] start registers of these paths, $registers swapped to SLVT"
    if {$registers == 0} break
}
puts $record "start registers swapped to SLVT: [llength $swapped_registers] [lsort $swapped_registers]"
puts $record "cells swapped to SLVT: [dict size $swapped]; kept for hold (under $hold_guard ps at their output): $kept_for_hold"
summary swapped
close $record
puts [read [set file [open $build/tune.txt]]][close $file]

set file [open $build/tune_swaps.txt w]
dict for {name master} $swapped {
    puts $file [list $name [[[$block findInst $name] getMaster] getName]]
}
close $file
