# Router's checker afresh on a routed database, and a reroute of the nets at its markers
#
# The detailed router counts its violations on its own tiles as it routes, and a route that it
# ends with 0 violations can still hold a marker that its checker finds when it runs afresh on the
# whole database: the mended RTL's base ended its second route with 0 violations and still had one
# M2 corner-spacing marker on one net. This stage runs the checker on the whole die; where it
# finds markers, each one is checked again in a window centred on it (a marker that the window
# does not show again sat on a tile edge of the whole-die run and is left out, as the checker's
# documentation says such markers are false), the wires of the signal nets at the markers that
# stand are destroyed, and the detailed router routes those nets again with every other wire in
# place. The round repeats up to three times (RECHECK_ROUNDS); a marker still standing after that fails the stage.
#
# Used by both revisions, after the swap stage and before fill (the swap changes masters only):
#   RECHECK_IN   stage name of the database read, in $build
#   RECHECK_OUT  stage name of the database written, in $build
#   RECHECK_ROUNDS  rounds of rerouting (3 unless set)
# The record goes to $build/recheck.txt, the reports to $build/reports/recheck_*.rpt.

source flow/fmc/setup.tcl
source flow/lib/platform.tcl

foreach name {RECHECK_IN RECHECK_OUT} {
    if {![info exists ::env($name)]} {
        error "recheck.tcl: $name is not set"
    }
}
read_db $build/$::env(RECHECK_IN).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports
set record [open $build/recheck.txt w]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $droute_threads

# Half the side of the window in which a marker is checked again, in um
set window 5.0
# Rounds of rerouting; RECHECK_ROUNDS=0 only checks, and fails on any standing marker
set max_rounds [expr {[info exists ::env(RECHECK_ROUNDS)] ? $::env(RECHECK_ROUNDS) : 3}]

# Markers of a checker report: a list of {type layer x1 y1 x2 y2 nets}, coordinates in um.
# Every line of a marker must be one of the report's known forms; any other line stops the stage.
proc read_markers {file} {
    set markers {}
    set current {}
    set lines [split [read [set channel [open $file]]][close $channel] \n]
    foreach line $lines {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^violation type: *(.*)$} $line -> type]} {
            if {[llength $current]} {
                lappend markers $current
            }
            set current [list [string trim $type] "" "" "" "" "" {}]
        } elseif {[regexp {^srcs: *(.*)$} $line -> sources]} {
            set nets {}
            foreach source $sources {
                if {[regexp {^net:(.*)$} $source -> net]} {
                    lappend nets $net
                }
            }
            lset current 6 $nets
        } elseif {[regexp {^bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)$} \
                       $line -> x1 y1 x2 y2 layer]} {
            lset current 1 $layer
            lset current 2 $x1
            lset current 3 $y1
            lset current 4 $x2
            lset current 5 $y2
        } elseif {![llength $current]} {
            error "recheck.tcl: $file: line before any marker: $line"
        } elseif {![regexp {^(congestion information|comment):} $line]} {
            error "recheck.tcl: $file: unread line: $line"
        }
    }
    if {[llength $current]} {
        lappend markers $current
    }
    foreach marker $markers {
        if {[lindex $marker 1] eq ""} {
            error "recheck.tcl: $file: marker without a box: $marker"
        }
    }
    return $markers
}

proc marker_text {marker} {
    lassign $marker type layer x1 y1 x2 y2 nets
    return [format "%s on %s at (%.3f, %.3f)-(%.3f, %.3f) um, nets %s" $type $layer $x1 $y1 $x2 $y2 \
        [expr {[llength $nets] ? [join $nets {, }] : "none"}]]
}

# The whole die, then a window around each marker; returns the markers that the window shows again.
proc standing_markers {name} {
    global reports window dbu record
    set file $reports/recheck_$name.rpt
    drt::check_drc -output_file $file
    set markers [read_markers $file]
    puts $record "$name: whole die: [llength $markers] markers"
    set standing {}
    set index 0
    foreach marker $markers {
        lassign $marker type layer x1 y1 x2 y2
        set cx [expr {($x1 + $x2) / 2.0}]
        set cy [expr {($y1 + $y2) / 2.0}]
        set box [list [expr {round(($cx - $window) * $dbu)}] [expr {round(($cy - $window) * $dbu)}] \
                     [expr {round(($cx + $window) * $dbu)}] [expr {round(($cy + $window) * $dbu)}]]
        set window_file $reports/recheck_${name}_$index.rpt
        drt::check_drc -output_file $window_file -box $box
        set again 0
        foreach other [read_markers $window_file] {
            if {[lrange $other 0 1] eq [lrange $marker 0 1]
                && abs([lindex $other 2] - $x1) < 1e-3 && abs([lindex $other 3] - $y1) < 1e-3
                && abs([lindex $other 4] - $x2) < 1e-3 && abs([lindex $other 5] - $y2) < 1e-3} {
                set again 1
            }
        }
        puts $record "  [expr {$again ? "stands" : "not in its window, left out"}]: [marker_text $marker]"
        if {$again} {
            lappend standing $marker
        }
        incr index
    }
    flush $record
    return $standing
}

set standing [standing_markers round0]
set round 0
while {[llength $standing] && $round < $max_rounds} {
    incr round
    set nets {}
    foreach marker $standing {
        foreach name [lindex $marker 6] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "recheck.tcl: marker names net $name, which the database does not hold"
            }
            if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
            if {$name ni $nets} {
                lappend nets $name
            }
        }
    }
    if {![llength $nets]} {
        error "recheck.tcl: [llength $standing] markers stand and name no signal net: [marker_text [lindex $standing 0]]"
    }
    foreach name $nets {
        set net [$block findNet $name]
        if {![llength [$net getGuides]]} {
            error "recheck.tcl: net $name has no route guide, so the router would leave it open"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts $record "round $round: wires of [llength $nets] nets destroyed: [join $nets {, }]"
    flush $record
    detailed_route \
        -output_drc $reports/recheck_route$round.rpt \
        -verbose 1
    set open {}
    foreach name $nets {
        if {[[$block findNet $name] getWire] eq "NULL"} {
            lappend open $name
        }
    }
    if {[llength $open]} {
        error "recheck.tcl: the router left [llength $open] nets without a wire: [join $open {, }]"
    }
    set standing [standing_markers round$round]
}
if {[llength $standing]} {
    puts $record "markers standing after $round rounds: [llength $standing]"
    close $record
    error "recheck.tcl: [llength $standing] markers stand after $round rounds; the first: [marker_text [lindex $standing 0]]"
}
puts $record "no marker stands after $round rounds"
close $record
puts [read [set file [open $build/recheck.txt]]][close $file]
save_stage $::env(RECHECK_OUT)
