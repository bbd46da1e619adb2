# FMC floorplan: scan flops, outline, macros, pins and taps

source flow/fmc/setup.tcl
source flow/lib/platform.tcl
set_thread_count $threads

read_platform SS
read_verilog $build/synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]

# Cell and macro area in um2
proc areas {} {
    set cells 0
    set macros 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}
set synth_area [lindex [areas] 0]

# Scan flops
# Every flop becomes the scan flop of its own edge and drive. SE goes to scan_en, and SI to the
# flop's own output until the chains are stitched after placement. ICGs keep their SE on scan_en.
set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr scan_flops
}
set unmapped [lmap inst [$block getInsts] {
    if {![string match DFF* [[$inst getMaster] getName]]} continue
    $inst getName
}]
if {[llength $unmapped]} {
    error "[llength $unmapped] flops have no scan twin, the first: [lindex $unmapped 0]"
}

# Outline
lassign [areas] cell_area macro_area
set site_width 0.054
set row_height 0.270
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Macros
# All fakeram pins lie on the left edge, so a macro that faces east is mirrored (MY). Macros sit
# on the placement site across and on a 2.16 um pitch upward, which is both a row and an M4 track
# multiple, so stacked macros are spaced by their height rounded up to it.
proc macros_named {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_at {inst x y orientation} {
    global core_margin site_width
    set x [expr {round($x / $site_width) * $site_width + $core_margin}]
    set y [expr {round($y / 2.16) * 2.16 + $core_margin}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set height [ord::dbu_to_microns [$master getHeight]]
    return [list [ord::dbu_to_microns [$master getWidth]] [expr {ceil($height / 2.16) * 2.16}]]
}

# Lookup cluster, south-west: exact-match and tracker ways alternate between the two columns, so
# each column holds two exact-match ways and one tracker way.
set west_ways {}
set east_ways {}
foreach {even odd} [concat [macros_named u_em.*] [macros_named u_xt.*]] {
    lappend west_ways $even
    lappend east_ways $odd
}
lassign [macro_size [lindex $west_ways 0]] way_width way_height
set east_column [expr {$west_strip + $way_width + $lookup_channel}]
foreach west $west_ways east $east_ways row {0 1 2} {
    place_at $west $west_strip [expr {$row * $way_height}] MY
    place_at $east $east_column [expr {$row * $way_height}] R0
}
set cluster_east [expr {$east_column + $way_width}]
set cluster_top [expr {3 * $way_height}]

# The action table stands on the west column at the channel's north end, facing east like the
# column below it.
set action [lindex [macros_named u_act.*] 0]
place_at $action $west_strip $cluster_top MY

# Mirror buffer, south-east: two macros stacked, pins west, behind the egress strip.
set banks [macros_named u_mir.*]
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set mirror_west [expr {$core_width - $east_strip - $bank_width}]
foreach bank $banks row {0 1} {
    place_at $bank $mirror_west [expr {$row * $bank_height}] R0
}
set mirror_top [expr {2 * $bank_height}]

# Capture ring, north-east, above the mirror buffer: the low halves of the four banks form the
# west pair of columns and the high halves the east pair. Each pair faces a shared pin channel,
# and the two pairs stand back to back against the east edge.
set ring [concat [macros_named u_cap.*_lo.*] [macros_named u_cap.*_hi.*]]
lassign [macro_size [lindex $ring 0]] ring_width ring_height
set ring_west [expr {$cluster_east + $middle_corridor}]
set ring_channel [expr {($core_width - $ring_west - 4 * $ring_width) / 2}]
set north_strip [expr {$core_height - $mirror_top - 2 * $ring_height}]
if {$ring_channel - 2 * $macro_halo < 14 || $north_strip < 0} {
    error "the outline ($core_width x $core_height um) leaves a capture ring channel of $ring_channel um and a north strip of $north_strip um"
}
set columns [list \
    $ring_west MY \
    [expr {$ring_west + $ring_width + $ring_channel}] R0 \
    [expr {$ring_west + 2 * $ring_width + $ring_channel}] MY \
    [expr {$ring_west + 3 * $ring_width + 2 * $ring_channel}] R0]
foreach {x orientation} $columns column {0 1 2 3} {
    foreach row {0 1} {
        place_at [lindex $ring [expr {2 * $column + $row}]] $x [expr {$mirror_top + $row * $ring_height}] $orientation
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Channels
# Hash, compare and verdict logic share the lookup channel with the pins of seven macros, so global
# placement holds it below the channel's density limit to leave room for pin access and hold
# buffers. The capture ring's pin channels are kept clear of logic for the pins' wires, though
# repair may still put buffers there.
set channel_west [expr {$core_margin + $west_strip + $way_width + $macro_halo}]
set channel_east [expr {$core_margin + $east_column - $macro_halo}]
create_blockage -region [list $channel_west $core_margin $channel_east [expr {$core_margin + $cluster_top}]] \
    -max_density [expr {round($lookup_channel_density * 100)}]
foreach {x orientation} $columns {
    if {$orientation ne "MY"} continue
    set channel_west [expr {$core_margin + $x + $ring_width}]
    create_blockage -soft -region [list $channel_west [expr {$core_margin + $mirror_top}] \
        [expr {$channel_west + $ring_channel}] [expr {$core_margin + $mirror_top + 2 * $ring_height}]]
}

# Rows and taps
# Row pieces shorter than 14 um beside a macro would get no tap. The channels are sized to
# avoid them, and any that remain are removed.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo \
    -row_min_width 14

# Pins
# The tap and verdict take the middle 170 um of the west edge, the mirror egress the east edge
# beside the mirror buffer, and the clocks and resets the middle of the north edge.
set west_low [expr {$core_margin + ($core_height - 170) / 2}]
set_io_pin_constraint -pin_names [get_ports {tap_* vrd_*}] -region left:$west_low-[expr {$west_low + 170}]
set_io_pin_constraint -pin_names [get_ports mir_*] -region right:$core_margin-[expr {$core_margin + $mirror_top}]
set north_middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [get_ports {clk mgmt_clk rst_n mgmt_rst_n}] -region top:[expr {$north_middle - 4}]-[expr {$north_middle + 4}]
set_io_pin_constraint -pin_names [get_ports {ring_* drn_* tod_*}] -region top:*
set_io_pin_constraint -pin_names [get_ports scan_*] -region bottom:[expr {$core_margin + $cluster_east}]-[expr {$core_margin + $mirror_west}]
place_pins -hor_layers M4 -ver_layers M5

# Routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Record
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set record [open $build/floorplan.txt w]
puts $record [format "cell area %.0f um2 synthesized, %.0f um2 with %d scan flops" $synth_area $cell_area $scan_flops]
puts $record [format "macro area %.0f um2" $macro_area]
puts $record [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts $record [format "utilization %.1f %%" $utilization]
puts $record [format "capture ring channel %.2f um, north strip %.2f um" $ring_channel $north_strip]
close $record

save_stage floorplan
