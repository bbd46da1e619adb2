# FMC hand-off views

source flow/fmc/setup.tcl
source flow/lib/platform.tcl
set_thread_count $threads
set started [clock seconds]

set stage [expr {[info exists ::env(FMC_STAGE)] ? $::env(FMC_STAGE) : "final"}]
set estimate [expr {[info exists ::env(FMC_ALLOW_ESTIMATE)] && $::env(FMC_ALLOW_ESTIMATE) eq "1"}]
set handoff $build/handoff
file mkdir $handoff

# Mode constraints
# A later revision brings its own SDCs, so make passes their paths.
set sdc_files [dict create \
    func [expr {[info exists ::env(FMC_FUNC_SDC)] ? $::env(FMC_FUNC_SDC) : "flow/fmc/fmc_func.sdc"}] \
    shift [expr {[info exists ::env(FMC_SHIFT_SDC)] ? $::env(FMC_SHIFT_SDC) : "flow/fmc/fmc_shift.sdc"}]]
dict for {mode file} $sdc_files {
    if {![file exists $file]} {
        error "the $mode SDC $file is missing"
    }
}

# An SDC that sources another of the project's SDCs (the next stepping's source the base's) is
# delivered with that file written in its place, so that the view and the delivered copy hold
# every command. A source of an absolute path (the sign-off command's procedures) stays a source.
proc flat_sdc {path} {
    set lines {}
    foreach line [split [string trimright [read [set file [open $path]]][close $file] \n] \n] {
        if {[regexp {^\s*source\s+(\S+)\s*$} $line -> included] && [file pathtype $included] eq "relative"} {
            if {![file exists $included]} {
                error "$path sources $included, which is missing"
            }
            lappend lines "# ---- $included, as $path sources it" {*}[flat_sdc $included] "# ---- end of $included"
        } else {
            lappend lines $line
        }
    }
    return $lines
}

# Inputs
# A database without extracted parasitics is timed on estimated wires only when FMC_ALLOW_ESTIMATE
# is 1, which serves to try the views on a placed database before routing.
if {![file exists $build/$stage.odb]} {
    error "$build/$stage.odb is missing"
}
set spef $build/$stage.spef
set gds $build/$stage.gds
if {![file exists $spef] && !$estimate} {
    error "$spef is missing"
}

# Timing view of one corner
# make runs one session for each corner. With several corners loaded, every view gets the slow
# corner's clock-to-output, which hides hold at the top.
if {[info exists ::env(FMC_CORNER)]} {
    set corner $::env(FMC_CORNER)
    read_db $build/$stage.odb
    read_libraries [list $corner]

    # Constraints without port drivers
    # write_timing_model adds the delay of the clock port's driving cell to every arc (11 ps at SS),
    # so the view is written from a copy of the functional SDC without set_driving_cell.
    set source [dict get $sdc_files func]
    set lines [lsearch -all -inline -not -regexp [flat_sdc $source] {^\s*set_driving_cell\s}]
    if {[lsearch -regexp $lines {set_driving_cell}] >= 0} {
        error "$source sets a driving cell in a form that is not removed"
    }
    set sdc $build/handoff_func_$corner.sdc
    set file [open $sdc w]
    puts $file [join $lines \n]
    close $file
    set ::clock_tree_built 1
    read_constraints $sdc

    # Parasitics
    if {[file exists $spef]} {
        read_spef $spef
    } else {
        source $platform/setRC.tcl
        set_wire_rc -clock -layers {M5 M6 M7}
        estimate_parasitics -placement
    }

    write_timing_model -library_name fmc_$corner -cell_name fmc $handoff/fmc_$corner.lib

    # Port names
    # write_timing_model escapes the brackets of bus bits (tap_data\[0\]). Read back, the
    # backslashes stay in the name, so neither the LEF nor the netlist links to the view until
    # they are removed.
    set liberty [read [set file [open $handoff/fmc_$corner.lib]]][close $file]
    set liberty [string map [list "\\\[" "\[" "\\\]" "\]"] $liberty]

    # Supply pins
    # write_timing_model writes VDD and VSS as plain input pins, which no netlist of the top
    # connects. They become pg_pins at the corner's voltage.
    if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $liberty line voltage]} {
        error "fmc_$corner.lib gives no nominal voltage"
    }
    set voltages ""
    foreach bterm [[ord::get_db_block] getBTerms] {
        set type [$bterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set name [$bterm getName]
        set pin_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
        set group "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $pin_type;\n    \}"
        if {[regsub "pin\\(\"$name\"\\) \\{\[^\{\}\]*\\}" $liberty $group liberty] != 1} {
            error "fmc_$corner.lib has no plain pin $name to turn into a supply pin"
        }
        append voltages "\n  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);"
    }
    set liberty [string map [list $line "$line$voltages"] $liberty]

    # Footprint
    # write_timing_model gives the cell the sum of its instances' area and leaves out the
    # semicolon. The view gets the die's area instead.
    set die [[ord::get_db_block] getDieArea]
    set area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
    if {[regsub -line {^(\s*)area\s*:\s*[0-9.]+\s*;?\s*$} $liberty [format {\1area : %.3f;} $area] liberty] != 1} {
        error "fmc_$corner.lib gives the cell no area"
    }
    set file [open $handoff/fmc_$corner.lib w]
    puts -nonewline $file $liberty
    close $file

    # Mean clock arrival
    # The port budgets count from the mean arrival at the registers, and the view's arcs from the
    # clock pins, so the top needs the difference.
    foreach clock {clk mgmt_clk} {
        puts [format "handoff: %s mean arrival of %s at its registers %.1f ps" $corner $clock [mean_clock_arrival $clock]]
    }
    puts "handoff: fmc_$corner.lib written in [expr {[clock seconds] - $started}] s"
    exit
}

read_db $build/$stage.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set microns [$block getDbUnitsPerMicron]

# Abstract
# Every signal layer (M1 to M7) is obstructed over the whole block. The supply pins stay on M9
# as the grid made them, and M8 is obstructed only where the block's straps lie, so the top
# can see where its own M8 straps would meet them.
write_abstract_lef -bloat_occupied_layers $handoff/fmc.lef
set top_signal_level [[$tech findLayer M7] getRoutingLevel]
set lines [split [read [set file [open $handoff/fmc.lef]]][close $file] \n]
set begin [lsearch -exact $lines "  OBS"]
if {$begin < 0} {
    error "write_abstract_lef wrote no obstructions"
}
set end [lsearch -exact -start $begin $lines "  END"]
set obstructions {}
set keep 0
foreach line [lrange $lines $begin+1 $end-1] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> name]} {
        set layer [$tech findLayer $name]
        set keep [expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_signal_level}]
    }
    if {$keep} {
        lappend obstructions $line
    }
}
lappend obstructions "    LAYER M8 ;"
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
            lappend obstructions [format "     RECT  %.3f %.3f %.3f %.3f ;" \
                [expr {double([$box xMin]) / $microns}] [expr {double([$box yMin]) / $microns}] \
                [expr {double([$box xMax]) / $microns}] [expr {double([$box yMax]) / $microns}]]
        }
    }
}
set lines [concat [lrange $lines 0 $begin] $obstructions [lrange $lines $end end]]
set file [open $handoff/fmc.lef w]
puts -nonewline $file [join $lines \n]
close $file

# Netlist without fill and tap cells
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $handoff/fmc.v

# Pin order
# Pins are counted on each edge from the south (west and east edges) or from the west (north and
# south edges). The committed copy beside this script must match the build's, which
# flow/check_handoff.py checks.
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        error "pin [$bterm getName] has [llength $boxes] shapes, the pin order expects one"
    }
    set box [lindex $boxes 0]
    if {[$box xMin] == [$die xMin]} {
        set edge west
        set along [$box yMin]
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along [$box yMin]
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set along [$box xMin]
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set along [$box xMin]
    } else {
        error "pin [$bterm getName] lies on no edge of the die"
    }
    dict lappend pins $edge [list $along [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
}
set file [open $handoff/fmc_pins.txt w]
puts $file "# FMC pin order, generated by flow/fmc/handoff.tcl (make handoff) from the routed database. Do not edit."
puts $file "# Order counts from 1 on each edge, from the south on the west and east edges and from the west on"
puts $file "# the north and south edges. x and y are the pin's centre in um from the die's lower left corner."
puts $file [format "%-6s %5s  %-18s %-7s %-5s %9s %9s" "# edge" order pin direction layer x y]
foreach edge {west north east south} {
    if {![dict exists $pins $edge]} continue
    set order 0
    foreach pin [lsort -integer -index 0 [lsort -dictionary -index 1 [dict get $pins $edge]]] {
        lassign $pin along name direction layer x y
        puts $file [format "%-6s %5d  %-18s %-7s %-5s %9.3f %9.3f" $edge [incr order] $name $direction $layer $x $y]
    }
}
close $file

# Constraints of each mode
dict for {mode source} $sdc_files {
    set file [open $handoff/fmc_$mode.sdc w]
    puts $file [join [flat_sdc $source] \n]
    close $file
}

# Parasitics, scan chains and layout
# The kit has one set of extraction rules, and sign-off reads the same extraction at every
# corner, so each corner's SPEF is a copy of it.
set copies [list $gds $handoff/fmc.gds $build/scan_chains.txt $handoff/fmc_scan_chains.txt]
foreach corner {SS TT FF} {
    lappend copies $spef $handoff/fmc_$corner.spef
}
foreach {source target} $copies {
    if {[file exists $source]} {
        # Links are followed, since a build folder may link to the files of another build.
        file delete $target
        exec cp -L $source $target
    } elseif {$estimate} {
        puts "handoff: $source is missing, so [file tail $target] is not written"
    } else {
        error "$source is missing"
    }
}
puts "handoff: abstract, netlist, pin order, constraints, parasitics, scan chains and layout written in [expr {[clock seconds] - $started}] s"
