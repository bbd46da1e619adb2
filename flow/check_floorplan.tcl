# Floorplan and scan targets of the placed FMC

source flow/fmc/setup.tcl

set findings {}
proc finding {text} {
    global findings
    lappend findings $text
    puts "FAIL $text"
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

read_db $build/place.odb
set block [ord::get_db_block]
set core [$block getCoreArea]

# Outline
# The die and core are the outline frozen with the RTL.
set die [$block getDieArea]
set outline [format "die %.3f x %.3f um, core %.3f x %.3f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]
puts $outline
set frozen [format "die %.3f x %.3f um, core %.3f x %.3f um" [expr {$core_width + 2 * $core_margin}] \
    [expr {$core_height + 2 * $core_margin}] $core_width $core_height]
if {$outline ne $frozen || $frozen ne "die 211.410 x 294.300 um, core 207.090 x 289.980 um"} {
    finding "the outline is $outline, not the frozen die 211.410 x 294.300 um and core 207.090 x 289.980 um"
}

# Utilization at the floorplan
# Cells and macros of the floorplan database over the core. The frozen outline was sized for the
# target, so a netlist may fill it less, but not more. The target is a whole percent, so 52.5 %
# and over miss it.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $build/floorplan.odb
set area 0.0
foreach inst [[[$floorplan getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * $area / $core_area}]
puts [format "utilization at the floorplan %.1f %%" $utilization]
if {$utilization >= 100 * $target_utilization + 0.5} {
    finding [format "utilization at the floorplan is %.1f %%, over %.0f %%" $utilization [expr {100 * $target_utilization}]]
}
set aspect [expr {double([$core dy]) / [$core dx]}]
puts [format "core aspect %.2f" $aspect]
if {$aspect < 1.3 || $aspect > 1.5} {
    finding [format "core aspect ratio is %.2f, not about 1.4 with the long side north to south" $aspect]
}

# Macros
# Each is fixed inside the core, on the manufacturing grid, and upright or mirrored about the
# vertical axis, since all fakeram pins lie on one side edge.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
puts "macros [llength $macros]"
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        finding "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        finding "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        finding "$name is off the manufacturing grid"
    }
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MY}} {
        finding "$name is turned ($orientation), so its pins no longer face a column channel"
        continue
    }
    # The nearest macro across the pin edge, within 30 um, must face back with its own pins,
    # and without one the pins must not face the core edge.
    set reach [ord::microns_to_dbu 30]
    set channel [ord::microns_to_dbu [expr {14 + 2 * $macro_halo}]]
    set facing ""
    set gap $reach
    foreach other $macros {
        set obox [$other getBBox]
        if {$other eq $inst || [$obox yMin] >= [$box yMax] || [$obox yMax] <= [$box yMin]} continue
        set distance [expr {$orientation eq "R0" ? [$box xMin] - [$obox xMax] : [$obox xMin] - [$box xMax]}]
        if {$distance >= 0 && $distance < $gap} {
            set facing $other
            set gap $distance
        }
    }
    if {$facing ne ""} {
        if {[$facing getOrient] eq $orientation} {
            finding "the pins of $name face the back of [$facing getName]"
        } elseif {$gap < $channel} {
            finding "the pins of $name face [$facing getName] across less than a row channel"
        }
    } elseif {($orientation eq "R0" && [$box xMin] - [$core xMin] < $reach) || ($orientation eq "MY" && [$core xMax] - [$box xMax] < $reach)} {
        finding "the pins of $name face the core edge"
    }
    foreach other $macros {
        set obox [$other getBBox]
        if {$other ne $inst && [$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
            finding "$name overlaps [$other getName]"
        }
    }
}

# Rows and keep-outs
# Rows are at least 14 um long, so that each one holds taps, and no cell enters a macro's halo.
set short_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box dx]] < 14} {
        incr short_rows
    }
}
if {$short_rows} {
    finding "$short_rows rows are shorter than 14 um"
}
set halo [ord::microns_to_dbu $macro_halo]
set halos [lmap inst $macros {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach keepout $halos {
        lassign $keepout x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr intruders
            break
        }
    }
}
if {$intruders} {
    finding "$intruders cells lie inside a macro halo"
}

# Lookup channel density
# The channel lies between the two columns of 256x64 macros.
set west_edge 0
set east_edge [$core xMax]
set channel_top 0
foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set west_edge [expr {max($west_edge, [$box xMax] + $halo)}]
    } else {
        set east_edge [expr {min($east_edge, [$box xMin] - $halo)}]
    }
    set channel_top [expr {max($channel_top, [$box yMax])}]
}
set used 0.0
set free 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set overlap [expr {min([$box xMax], $east_edge) - max([$box xMin], $west_edge)}]
    if {$overlap > 0 && [$box yMax] <= $channel_top} {
        set free [expr {$free + [um $overlap] * [um [$box dy]]}]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > $west_edge && $x < $east_edge && $y < $channel_top} {
        set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
    }
}
set density [expr {$free > 0 ? 100 * $used / $free : 100}]
puts [format "lookup channel %.1f x %.1f um, density %.1f %%" [um [expr {$east_edge - $west_edge}]] \
    [um [expr {$channel_top - [$core yMin]}]] $density]
if {$density > 60} {
    finding [format "the lookup channel is %.1f %% full, over 60 %%" $density]
}

# Pins by edge
# West pins stay within the middle 170 um of the west edge.
set die [$block getDieArea]
set sides {tap_ west vrd_ west mir_ east ring_ north drn_ north tod_ north clk north mgmt_clk north
    rst_n north mgmt_rst_n north scan_ south}
set west_low [expr {([$die yMin] + [$die yMax]) / 2 - [ord::microns_to_dbu 85]}]
set west_high [expr {([$die yMin] + [$die yMax]) / 2 + [ord::microns_to_dbu 85]}]
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    foreach {prefix edge} $sides {
        if {[string match $prefix* $name]} {
            set side $edge
            break
        }
    }
    if {$side eq ""} {
        finding "port $name has no edge"
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set found [expr {
        $x <= [$die xMin] + 1000 ? "west" :
        $x >= [$die xMax] - 1000 ? "east" :
        $y >= [$die yMax] - 1000 ? "north" :
        $y <= [$die yMin] + 1000 ? "south" : "inside"}]
    if {$found ne $side || ($side eq "west" && ($y < $west_low || $y > $west_high))} {
        incr misplaced
        if {$misplaced <= 10} {
            finding "port $name is on the $found edge, not the $side"
        }
    }
}
if {$misplaced > 10} {
    finding "[expr {$misplaced - 10}] more ports are on the wrong edge"
}

# Scan flops
# Every register is a scan flop whose SE is driven from scan_en, through buffers only, and the
# chain ends are free ports for the stitching after placement.
proc driven_from {iterm port} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}
set plain 0
set loose 0
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        incr plain
        continue
    }
    if {![string match SDF* $master]} continue
    incr flops
    if {![driven_from [$inst findITerm SE] scan_en] || [[$inst findITerm SI] getNet] eq "NULL"} {
        incr loose
    }
}
puts "scan flops $flops"
if {$plain} {
    finding "$plain registers are not scan flops"
}
if {$loose} {
    finding "$loose scan flops have SE off scan_en or SI unconnected"
}
foreach {prefix count} {scan_in 18 scan_out 18} {
    set found 0
    foreach bterm [$block getBTerms] {
        if {[string match $prefix* [$bterm getName]]} {
            incr found
        }
    }
    if {$found != $count} {
        finding "$found $prefix ports, not $count"
    }
}

# Routing layers
set tech [[ord::get_db] getTech]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
puts "signal layers $bottom to $top"
if {$top ne "M7"} {
    finding "signals may route up to $top, not M7"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > 7} {
                    finding "port [$bterm getName] lies on [[$box getTechLayer] getName]"
                }
            }
        }
    }
}

if {[llength $findings]} {
    puts "check_floorplan: [llength $findings] findings"
    exit 1
}
puts "check_floorplan: all targets met"
