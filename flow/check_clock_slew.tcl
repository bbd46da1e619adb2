# Clock transition at every pin of the FMC clock trees, each corner and mode, against 80 ps

source flow/fmc/setup.tcl
source flow/lib/platform.tcl

set stage [expr {[info exists ::env(FMC_STAGE)] ? $::env(FMC_STAGE) : "final"}]
set limit 80.0

# One session for each corner and mode
# OpenSTA cannot replace the port delays that the SDC ties to the mean clock arrival, so each
# mode is read in a fresh session, and one corner per session keeps its slews apart.
if {![info exists ::env(FMC_CORNER)]} {
    set failed 0
    foreach mode {func shift} {
        foreach corner {SS TT FF} {
            set status [catch {exec env FMC_CORNER=$corner FMC_MODE=$mode FMC_STAGE=$stage \
                openroad -no_init -exit -threads $threads [info script] 2>@1} output]
            puts [join [lsearch -all -inline -regexp [split $output \n] {^(FAIL|PASS|ERROR|Error)}] \n]
            if {$status} {
                incr failed
            }
        }
    }
    if {$failed} {
        puts "check_clock_slew: $failed of 6 corner and mode runs failed"
        exit 1
    }
    puts "check_clock_slew: every clock pin within $limit ps"
    exit 0
}

set corner $::env(FMC_CORNER)
set mode $::env(FMC_MODE)
read_db $build/$stage.odb
read_libraries [list $corner]
set ::clock_tree_built 1
read_sdc flow/fmc/fmc_$mode.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layers {M5 M6 M7}
if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
} else {
    estimate_parasitics -placement
}

# Clock network pins
# Walk from each clock port through buffers, inverters and clock gates to the register and
# macro clock pins.
set block [ord::get_db_block]
set pins {}
set reached 0
foreach port {clk mgmt_clk} {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
            if {![$iterm isInputSignal]} continue
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master]} {
                incr reached
                continue
            } elseif {[string match ICG* $master]} {
                set output [$inst findITerm GCLK]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set output [$inst findITerm Y]
            } else {
                continue
            }
            lappend pins [$inst getName]/[[$output getMTerm] getName]
            lappend nets [$output getNet]
        }
    }
}

set worst 0.0
set worst_pin ""
set over 0
foreach name [lsort -unique $pins] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        puts "ERROR no timing pin $name"
        exit 1
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
    }
    if {$slew > $limit} {
        incr over
        if {$over <= 10} {
            puts [format "FAIL %s %s %s %.1f ps" $mode $corner $name $slew]
        }
    }
}
set registers 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr registers
    }
}
if {$reached < $registers} {
    puts "FAIL $mode $corner the walk reached $reached register clock pins of $registers"
    exit 1
}
if {$over} {
    puts [format "FAIL %s %s %d of %d clock pins over %.0f ps, worst %.1f ps at %s" $mode $corner $over \
        [llength [lsort -unique $pins]] $limit $worst $worst_pin]
    exit 1
}
puts [format "PASS %s %s %d clock pins, worst %.1f ps at %s" $mode $corner [llength [lsort -unique $pins]] $worst $worst_pin]
