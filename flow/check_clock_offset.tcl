# SRAM clock offset and port register skew of the FMC clock tree, functional mode

source flow/fmc/setup.tcl
source flow/lib/platform.tcl

set stage [expr {[info exists ::env(FMC_STAGE)] ? $::env(FMC_STAGE) : "final"}]
set sram_offset 40.0
set port_skew 47.0

# One session for each corner
if {![info exists ::env(FMC_CORNER)]} {
    set failed 0
    foreach corner {SS FF} {
        set status [catch {exec env FMC_CORNER=$corner FMC_STAGE=$stage \
            openroad -no_init -exit -threads $threads [info script] 2>@1} output]
        puts [join [lsearch -all -inline -regexp [split $output \n] {^(FAIL|PASS|INFO|ERROR|Error)}] \n]
        if {$status} {
            incr failed
        }
    }
    if {$failed} {
        puts "check_clock_offset: $failed of 2 corners failed"
        exit 1
    }
    puts "check_clock_offset: SRAM offsets and port register skew within limits"
    exit 0
}

set corner $::env(FMC_CORNER)
read_db $build/$stage.odb
read_libraries [list $corner]
set ::clock_tree_built 1
read_sdc flow/fmc/fmc_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layers {M5 M6 M7}
if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
} else {
    estimate_parasitics -placement
}
report_worst_slack -max
set block [ord::get_db_block]

# Latest clock arrival at a pin in ps
proc arrival {name} {
    set pin [sta::find_pin $name]
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![string match "*(clock prop)*" [$path tag]]} continue
        set found [expr {$found eq "" ? [$path arrival] : max($found, [$path arrival])}]
    }
    $paths finish
    if {$found eq ""} {
        error "no propagated clock reaches $name"
    }
    return [expr {$found * 1e12}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set failures 0

# SRAM offset
# Each macro clock against the mean arrival at the registers that launch into its pins.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set registers [dict create]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend nets [$iterm getNet]
        }
    }
    set seen [dict create]
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set driver [$iterm getInst]
                if {![$iterm isOutputSignal] || [dict exists $seen $driver]} continue
                dict set seen $driver 1
                if {[string match SDF* [[$driver getMaster] getName]]} {
                    dict set registers [$driver getName]/CLK 1
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set nets $next
    }
    if {![dict size $registers]} {
        puts "FAIL $corner [$inst getName] has no launching register within six gates"
        incr failures
        continue
    }
    set offset [expr {[mean [lmap pin [dict keys $registers] { arrival $pin }]] - [arrival [$inst getName]/clk]}]
    set line [format "%s SRAM %-32s %6.1f ps ahead of %d registers" $corner [$inst getName] $offset [dict size $registers]]
    if {$corner eq "FF" && $offset < $sram_offset} {
        puts "FAIL $line, under $sram_offset ps"
        incr failures
    } else {
        puts "INFO $line"
    }
}

# Port register skew
# The registers on port paths, other than the scan chain ends, must see the clock within 47 ps
# (5% of the period) of their mean, because the port budgets count from that mean. Clock gates
# are no registers here, as in the mean that the SDC takes.
set inputs [get_ports {tap_* mir_ready tod_ns* ring_in_* drn_tready}]
set outputs [get_ports {vrd_* mir_valid mir_sof mir_eof mir_data* mir_empty* ring_out_* drn_tvalid drn_tdata* drn_tkeep* drn_tlast}]
foreach clock {clk mgmt_clk} {
    set pins [dict create]
    foreach path [find_timing_paths -from $inputs -to [get_clocks $clock] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set cell [get_cells -of_objects [get_property $path endpoint]]
        if {[string match SDF* [get_property $cell ref_name]]} {
            dict set pins [get_full_name $cell]/CLK 1
        }
    }
    foreach path [find_timing_paths -from [get_clocks $clock] -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        dict set pins [get_full_name [get_cells -of_objects [get_property $path startpoint]]]/CLK 1
    }
    set times [dict create]
    foreach pin [dict keys $pins] {
        dict set times $pin [arrival $pin]
    }
    set average [mean [dict values $times]]
    set worst 0.0
    set worst_pin ""
    dict for {pin time} $times {
        if {abs($time - $average) > abs($worst)} {
            set worst [expr {$time - $average}]
            set worst_pin $pin
        }
    }
    set line [format "%s port registers %-9s %5d, mean %.1f ps, farthest %+.1f ps at %s" $corner $clock \
        [dict size $times] $average $worst $worst_pin]
    if {abs($worst) > $port_skew} {
        puts "FAIL $line, over $port_skew ps"
        incr failures
    } else {
        puts "PASS $line"
    }
}

if {$failures} {
    exit 1
}
