# Wires that a repair leaves long
#
# Shared by the closing round (flow/fmc/close.tcl) and the next stepping's ECO round
# (eco/repair.tcl). Both repair on a view whose new nets have no wire yet, so a buffer that a repair
# adds can be left driving a long wire that it never timed; each caller gives its reasons for the
# rule where it calls it. Callers set the globals block, core (the core area) and micron (database
# units per micron).

# Loads of a net with their places: the pin's name, or a port's, and its x and y.
proc net_loads {net} {
    set loads {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        lassign [[$load getInst] getLocation] x y
        lappend loads [list [[$load getInst] getName]/[[$load getMTerm] getName] $x $y]
    }
    foreach bterm [$net getBTerms] {
        set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        lappend loads [list [$bterm getName] [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    }
    return $loads
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
# Setup slack through a pin on the round's view; a pin that no setup check reaches has none.
proc setup_slack {pin} {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
        return $slack
    }
    if {$slack eq ""} {
        return 1e30
    }
    error "setup slack through [get_full_name $pin] unread: '$slack'"
}

# A buffer at the centre of the farther half of a net's cell loads (ports stay with the driver).
proc split_far {name cell buffer_name} {
    global block core micron
    set net [$block findNet $name]
    lassign [[net_driver $net] getLocation] dx dy
    set cells {}
    foreach load [net_loads $net] {
        lassign $load pin x y
        if {[string first / $pin] < 0} continue
        lappend cells [list $pin $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
    }
    set cells [lsort -integer -index 3 $cells]
    set far [lrange $cells [expr {[llength $cells] / 2}] end]
    set sx 0.0
    set sy 0.0
    foreach load $far {
        set sx [expr {$sx + [lindex $load 1]}]
        set sy [expr {$sy + [lindex $load 2]}]
    }
    set x [expr {min(max($sx / [llength $far], [$core xMin]), [$core xMax]) / double($micron)}]
    set y [expr {min(max($sy / [llength $far], [$core yMin]), [$core yMax]) / double($micron)}]
    insert_buffer -buffer_cell $cell -net [sta::find_net $name] \
        -load_pins [lmap load $far { sta::find_pin [lindex $load 0] }] -location [list $x $y] -buffer_name $buffer_name
}

# Long wires of new buffers
# Every net that a buffer not in old_cells (a dict keyed by instance name) drives over more than
# 45 um (half-perimeter of its pins) gets a BUFx4 repeater: halfway from the driver to the centre
# of its loads, or, with more than eight loads, at the centre of its farther half of loads, which
# it then drives. A buffer whose output has under 30 ps of setup slack takes no repeater but
# BUFx12f in SLVT in its place. The reasons for these numbers are in eco/repair.tcl, where the
# rule was first used. Returns the nets with a repeater, the number of them split, and the nets
# whose driver was strengthened.
proc repeat_long_wires {old_cells} {
    global block core micron
    set long {}
    set strengthened {}
    set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
    foreach inst [$block getInsts] {
        if {[dict exists $old_cells [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
            set box [$net getTermBBox]
            if {[$box dx] + [$box dy] <= 45 * $micron} continue
            if {[setup_slack [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]] < 30} {
                if {[[$inst getMaster] getWidth] < [$strong getWidth]} {
                    $inst swapMaster $strong
                }
                lappend strengthened [$net getName]
                continue
            }
            lappend long [$net getName]
        }
    }

    set split 0
    foreach name $long {
        set net [$block findNet $name]
        set loads [net_loads $net]
        if {[llength $loads] > 8} {
            split_far $name BUFx4_ASAP7_75t_SL wire_repeater
            incr split
            continue
        }
        set sx 0.0
        set sy 0.0
        foreach load $loads {
            set sx [expr {$sx + [lindex $load 1]}]
            set sy [expr {$sy + [lindex $load 2]}]
        }
        lassign [[net_driver $net] getLocation] x y
        set x [expr {min(max(($x + $sx / [llength $loads]) / 2, [$core xMin]), [$core xMax]) / double($micron)}]
        set y [expr {min(max(($y + $sy / [llength $loads]) / 2, [$core yMin]), [$core yMax]) / double($micron)}]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [sta::find_net $name] \
            -location [list $x $y] -buffer_name wire_repeater
    }
    return [list $long $split $strengthened]
}
