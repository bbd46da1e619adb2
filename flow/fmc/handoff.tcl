# FMC hand-off views: LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC and GDS

source flow/fmc/setup.tcl
source flow/lib/platform.tcl
set_thread_count $threads

set stage [expr {[info exists ::env(FMC_STAGE)] ? $::env(FMC_STAGE) : "final"}]
set estimate [expr {[info exists ::env(FMC_ALLOW_ESTIMATE)] && $::env(FMC_ALLOW_ESTIMATE) eq "1"}]
set handoff $build/handoff
file mkdir $handoff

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

# One session for each corner
# With several corners loaded, every view gets the slow corner's clock-to-output, which hides hold
# at the top.
if {![info exists ::env(FMC_CORNER)]} {
    if {![file exists $gds] && !$estimate} {
        error "$gds is missing"
    }
    foreach corner {SS TT FF} {
        set started [clock seconds]
        exec env FMC_CORNER=$corner openroad -no_init -exit -threads $threads [info script] >@stdout 2>@stderr
        puts "handoff: fmc_$corner.lib written in [expr {[clock seconds] - $started}] s"
    }

    read_db $build/$stage.odb
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]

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
    set microns [$block getDbUnitsPerMicron]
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

    # Netlist without fill, decap and tap cells
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $handoff/fmc.v

    # Constraints, parasitics and layout
    file copy -force flow/fmc/fmc_func.sdc $handoff/fmc_func.sdc
    file copy -force flow/fmc/fmc_shift.sdc $handoff/fmc_shift.sdc
    foreach {source target} [list $spef $handoff/fmc.spef $gds $handoff/fmc.gds] {
        if {[file exists $source]} {
            file copy -force $source $target
        } elseif {$estimate} {
            puts "handoff: $source is missing, so [file tail $target] is not written"
        } else {
            error "$source is missing"
        }
    }
    exit
}

# Timing view of one corner
set corner $::env(FMC_CORNER)
read_db $build/$stage.odb
read_libraries [list $corner]

# Constraints without port drivers
# write_timing_model adds the delay of the clock port's driving cell to every arc (11 ps at SS),
# so the view is written from a copy of the functional SDC without set_driving_cell.
set lines [split [read [set file [open flow/fmc/fmc_func.sdc]]][close $file] \n]
set lines [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[lsearch -regexp $lines {set_driving_cell}] >= 0} {
    error "flow/fmc/fmc_func.sdc sets a driving cell in a form that is not removed"
}
set sdc $build/handoff_func.sdc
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
# The ports are split into bits at synthesis, and write_timing_model writes their escaped names
# (tap_data\[0\]). Read back, the backslashes stay in the name, so neither the LEF nor the
# netlist links to the view until they are removed.
set liberty [read [set file [open $handoff/fmc_$corner.lib]]][close $file]
set file [open $handoff/fmc_$corner.lib w]
puts -nonewline $file [string map [list "\\\[" "\[" "\\\]" "\]"] $liberty]
close $file
