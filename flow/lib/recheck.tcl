# Router's checker afresh on a routed database, and a reroute of the nets at its markers
#
# The detailed router counts its violations on its own tiles as it routes, and a route that it
# ends with 0 violations can still hold a marker that its checker finds when it runs afresh on the
# whole database: the mended RTL's base ended its second route with 0 violations and still had one
# M2 corner-spacing marker on one net, which the sign-off's routing check found. This stage runs
# the checker on the whole die. The checker works in tiles of seven global-routing cells and
# reports false markers on their edges (the sign-off command's documentation says so, and leaves
# them out): on the base's first route every one of its 1,121 markers lay within 52 nm of such an
# edge, while the second route's real marker lay 0.45 um from the nearest one. So a marker whose
# box comes within 60 nm (edge_band) of a tile edge is left out and counted by type; a real marker that
# close to an edge is left out as well, and only the sign-off's own check would then show it.
# The wires of the signal nets at the markers that stand are destroyed, and the detailed router
# routes those nets again with every other wire in place. The round repeats up to three times
# (RECHECK_ROUNDS); a marker still standing after that fails the stage.
#
# Each check and each route runs in an OpenROAD process of its own, driven by flow/lib/recheck.sh,
# so that the router reads the database afresh: run in the checker's session, it reused the design
# that the checker had read and carried a failed attempt's markers into the next. On a routed
# database the router can stop with DRT-1231 (a pin without an access point) on a net that the
# round did not touch; the route step then destroys that net's wire too, saves the database and
# leaves the route to a new process, up to five times a round.
#
# Used by both revisions, after the swap stage and before fill (the swap changes masters only):
#   RECHECK_IN     stage name of the database read, in $build
#   RECHECK_OUT    stage name of the database written, in $build
#   RECHECK_ROUNDS rounds of rerouting (3 unless set)
#   RECHECK_STEP   check or route, and RECHECK_ROUND, the round (0 for the first check), both set
#                  by flow/lib/recheck.sh
# Between steps the database is $build/recheck_work.odb and the round's nets are listed in
# $build/recheck_nets.txt; each step writes its outcome (clean, route, routed or retry) to
# $build/recheck.status. The record goes to $build/recheck.txt, the reports to
# $build/reports/recheck_*.rpt.

source flow/fmc/setup.tcl
source flow/lib/platform.tcl

foreach name {RECHECK_IN RECHECK_OUT RECHECK_STEP RECHECK_ROUND} {
    if {![info exists ::env($name)]} {
        error "recheck.tcl: $name is not set"
    }
}
set step $::env(RECHECK_STEP)
set round $::env(RECHECK_ROUND)
if {$step ni {check route} || ![string is integer -strict $round] || $round < 0
    || ($step eq "route" && $round == 0)} {
    error "recheck.tcl: no step $step in round $round"
}
file delete $build/recheck.status
read_db [expr {$step eq "check" && $round == 0 ? "$build/$::env(RECHECK_IN).odb" : "$build/recheck_work.odb"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports
set record [open $build/recheck.txt [expr {$step eq "check" && $round == 0 ? "w" : "a"}]]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $droute_threads

proc finish {status} {
    global build record
    close $record
    set channel [open $build/recheck.status w]
    puts $channel $status
    close $channel
}

# A marker within this distance of a checker tile's edge is taken as the checker's own, in um
set edge_band 0.06
# The checker's tile, in global-routing cells
set tile_cells 7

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

# Tile edges of the checker, in um: every seventh line of the global-routing grid, and the die's
# far edges
set die [$block getDieArea]
set grid [$block getGCellGrid]
set tile_edges {}
foreach {axis lines far} [list x [$grid getGridX] [$die xMax] y [$grid getGridY] [$die yMax]] {
    if {![llength $lines]} {
        error "recheck.tcl: the database has no global-routing grid"
    }
    set edges {}
    for {set index 0} {$index < [llength $lines]} {incr index $tile_cells} {
        lappend edges [expr {[lindex $lines $index] / double($dbu)}]
    }
    lappend edges [expr {$far / double($dbu)}]
    dict set tile_edges $axis $edges
}

# Distance in um from the span [low, high] to the nearest edge of the list (0 if it holds one)
proc edge_distance {low high edges} {
    set best 1e9
    foreach edge $edges {
        if {$edge >= $low && $edge <= $high} {
            return 0.0
        }
        set best [expr {min($best, abs($edge - $low), abs($edge - $high))}]
    }
    return $best
}

# The whole die; returns the markers that stand, and counts those left out on tile edges
proc standing_markers {name} {
    global reports record tile_edges edge_band
    set file $reports/recheck_$name.rpt
    drt::check_drc -output_file $file
    set markers [read_markers $file]
    set standing {}
    set edge_counts [dict create]
    foreach marker $markers {
        lassign $marker type layer x1 y1 x2 y2
        set distance [expr {min([edge_distance $x1 $x2 [dict get $tile_edges x]], \
                                [edge_distance $y1 $y2 [dict get $tile_edges y]])}]
        if {$distance <= $edge_band} {
            dict incr edge_counts "$type on $layer"
        } else {
            lappend standing $marker
        }
    }
    puts $record "$name: whole die: [llength $markers] markers, [expr {[llength $markers] - [llength $standing]}] on checker tile edges (left out), [llength $standing] standing"
    dict for {kind count} $edge_counts {
        puts $record "  on tile edges: $count $kind"
    }
    foreach marker $standing {
        puts $record "  stands: [marker_text $marker]"
    }
    flush $record
    return $standing
}

# The database's net of a name in a report, which leaves out the database's escapes of brackets
proc find_net {name} {
    global block
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "recheck.tcl: marker names net $name, which the database does not hold"
}

# The round's nets, from the list that the check step wrote
proc round_nets {} {
    global build
    return [split [string trim [read [set channel [open $build/recheck_nets.txt]]][close $channel]] \n]
}
proc write_round_nets {nets} {
    global build
    set channel [open $build/recheck_nets.txt w]
    puts $channel [join $nets \n]
    close $channel
}

if {$step eq "check"} {
    set standing [standing_markers round$round]
    if {![llength $standing]} {
        puts $record "no marker stands after $round rounds"
        finish clean
        puts [read [set file [open $build/recheck.txt]]][close $file]
        save_stage $::env(RECHECK_OUT)
    } elseif {$round >= $max_rounds} {
        puts $record "markers standing after $round rounds: [llength $standing]"
        close $record
        error "recheck.tcl: [llength $standing] markers stand after $round rounds; the first: [marker_text [lindex $standing 0]]"
    } else {
        set nets {}
        foreach marker $standing {
            foreach name [lindex $marker 6] {
                set net [find_net $name]
                if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
                set name [$net getName]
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
        write_round_nets $nets
        puts $record "round [expr {$round + 1}]: wires of [llength $nets] nets destroyed: [join $nets {, }]"
        finish route
        save_stage recheck_work
    }
} else {
    # Route step: the round's nets, with every other wire in place
    set nets [round_nets]
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc $reports/recheck_route$round.rpt \
            -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {$failed} {
        set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log]
        if {![llength $pins]} {
            error "recheck.tcl: the detailed route of round $round stopped: $message"
        }
        # The router stopped before it wrote any wire, so the database is the one that it read.
        foreach {- pin} $pins {
            set cut [string last / $pin]
            set inst_name [string range $pin 0 [expr {$cut - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
            }
            if {$inst eq "NULL"} {
                error "recheck.tcl: DRT-1231 names pin $pin, whose instance the database does not hold"
            }
            set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "recheck.tcl: DRT-1231 names pin $pin, which has no net"
            }
            set net [$iterm getNet]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            if {[$net getName] ni $nets} {
                lappend nets [$net getName]
            }
            puts $record "round $round: DRT-1231 on $pin; wires of its net [$net getName] destroyed too"
        }
        write_round_nets $nets
        finish retry
        save_stage recheck_work
    } else {
        set open {}
        foreach name $nets {
            if {[[$block findNet $name] getWire] eq "NULL"} {
                lappend open $name
            }
        }
        if {[llength $open]} {
            error "recheck.tcl: the router left [llength $open] nets without a wire: [join $open {, }]"
        }
        puts $record "round $round: [llength $nets] nets routed again"
        finish routed
        save_stage recheck_work
    }
}
