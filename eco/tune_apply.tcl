# FMC next stepping: threshold-voltage swaps on the routed ECO database, as listed by eco/tune.tcl

source flow/fmc/setup.tcl
source flow/lib/platform.tcl

read_db $build/route.odb
set db [ord::get_db]
set block [ord::get_db_block]
set count 0
foreach line [split [string trim [read [set file [open $build/tune_swaps.txt]]][close $file]] \n] {
    lassign $line name master
    set inst [$block findInst $name]
    set twin [$db findMaster $master]
    if {$inst eq "NULL" || $twin eq "NULL"} {
        error "cannot swap $name to $master"
    }
    $inst swapMaster $twin
    incr count
}
puts "tune: $count cells swapped"
save_stage tune
