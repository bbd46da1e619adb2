# FMC threshold-voltage swap on the routed database
#
# The kit's LVT, RVT and SLVT cells share their outline and pin shapes, so a cell can take its
# SLVT twin with no change to placement or wiring. On the second route this stage swaps:
# - the driver of each net with a pin over 140 ps of transition at any corner (the base's limit
#   is 150 ps; the second route's wires differ from the estimates and the first route's wires that
#   the closing round repaired on), with the next stepping's tune stage's rules for which cells may
#   take a twin and its hold guard, and
# - the cells on setup paths under 10 ps at SS,
# and then reports setup, hold and transition at SS, TT and FF on the same wires.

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
    # Pins over the margin below and over the limit, per corner
    set_max_transition $::margin_slew [current_design]
    foreach corner {ss tt ff} {
        set report $::reports/tune_slew_${label}_$corner.txt
        report_check_types -max_slew -violators -corner $corner > $report
        set over_margin 0
        set over_limit 0
        foreach line [split [read [set file [open $report]]][close $file] \n] {
            if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)} $line -> name limit slew slack]} continue
            incr over_margin
            if {$slew > 150} { incr over_limit }
        }
        # The worst pin, over the margin or not
        set report $::reports/tune_slew_${label}_${corner}_worst.txt
        report_check_types -max_slew -corner $corner > $report
        set worst_pin ""
        foreach line [split [read [set file [open $report]]][close $file] \n] {
            if {[regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)} $line -> worst_pin limit worst slack]} break
        }
        if {$worst_pin eq ""} {
            error "no worst transition pin in $report"
        }
        puts $record [format "%-7s %-3s transition: %d pins over %d ps, %d over 150 ps, least slack at %s (%.1f ps against %.0f ps)" \
            $label $corner $over_margin $::margin_slew $over_limit $worst_pin $worst $limit]
    }
    set_max_transition 150 [current_design]
    flush $record
}
set margin_slew 140
summary routed

# The SLVT twin of a cell that may take one, or "" where the cell keeps its master: as in the next
# stepping's tune stage, clock gates, clock tree cells, macros and cells marked do-not-touch keep
# their masters, and a flip-flop (its clock pin on the tree) takes one only where the caller asks.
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

# A faster cell takes hold from the paths through it, so a driver whose output has less than 8 ps
# of hold slack at any corner keeps its master (the guard of the next stepping's tune stage; the
# base's hold uncertainty is 5 ps). A register's twin has its own setup and hold times, so its
# pins are read again with the twin in place, and it goes back to its master where one is under
# the guard.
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

# Transition: the driver of each net with a pin over the margin, corner by corner. The limit is
# lowered to the margin for the report that finds them, and set back to 150 ps after it.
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
    puts $record "transition at $corner: $pins pins over $margin_slew ps (limit 150 ps), $count drivers swapped to SLVT"
}
set_max_transition 150 [current_design]

# Setup: every cell on a path under the margin at SS takes its SLVT twin, pass by pass, until no
# path is under it or no cell on those paths is left to swap. Registers, clock gates and clock
# tree cells keep their masters, so the tree and the hold of the scan links stay as routed.
set margin 10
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
puts $record "cells swapped to SLVT: [dict size $swapped]; drivers of slow nets kept for hold (under $hold_guard ps at their output): $kept_for_hold"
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
