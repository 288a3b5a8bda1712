# Floorplan: outline, rows, macros, keep-outs, pins and taps

source [file join [file dirname [info script]] settings.tcl]
read_physical
read_libraries
read_verilog $synth_netlist
link_design totana_psx

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# Outline
# The outline was fixed at RTL freeze (see the plan), so that no change of the netlist moves it.
# The cell and macro area is only reported here, as the starting utilization of the fixed core.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site_width 0.054
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height $cell_area $macro_area \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set centre [expr {($core_x0 + $core_x1) / 2}]

# Macros
# Found by master and instance name. The SRAM pins lie on the west edge at R0 and on the east
# edge at MY. Along the north edge, west of centre: the two body banks, each a pair facing
# across a channel that holds their wrapper registers, then the two descriptor macros stacked
# with their pins toward the centre, where ingress writes them and the expander below reads
# them. East of centre: the pattern pair, with the trainer below. South centre: the transmit
# FIFO pair, whose channel is where tx_clk enters.
proc macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {![llength $found]} {
        error "floorplan: no $master instance matches $pattern"
    }
    return [lsort -dictionary $found]
}

set body [macros fakeram_256x64 *body_ram*]
set descriptor [macros fakeram7_128x64 *desc_ram*]
set pattern [macros fakeram_256x64 *pattern_ram*]
set fifo [macros fakeregfile_64x64 *tx_fifo*]
if {[llength $body] != 4 || [llength $descriptor] != 2 || [llength $pattern] != 2 || [llength $fifo] != 2} {
    error "floorplan: expected 4 body, 2 descriptor, 2 pattern and 2 FIFO macros, found [llength $body],\
        [llength $descriptor], [llength $pattern] and [llength $fifo]"
}

proc size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    list [um [$master getWidth]] [um [$master getHeight]]
}

# A facing pair with its left edge at x: the west macro mirrored, the east one as drawn.
proc place_pair {names x y_top} {
    global pin_channel
    foreach name $names orient {MY R0} {
        lassign [size $name] width height
        set y [expr {$y_top eq "" ? 0 : $y_top - $height}]
        lappend placed [list $name $x $y $orient]
        set x [expr {$x + $width + $pin_channel}]
    }
    return $placed
}

set layout {}
set x $core_x0
set body_pairs [list [lrange $body 0 1] [lrange $body 2 3]]
foreach pair $body_pairs {
    lappend layout {*}[place_pair $pair $x $core_y1]
    set x [expr {$x + 2 * [lindex [size [lindex $pair 0]] 0] + $pin_channel + 2 * $macro_halo}]
}
set y $core_y1
foreach name $descriptor {
    lassign [size $name] width height
    set y [expr {$y - $height}]
    lappend layout [list $name $x $y MY]
    set y [expr {$y - 2 * $macro_halo}]
}
set west_end [expr {$x + $width}]

lassign [size [lindex $pattern 0]] width
set east_start [expr {$core_x1 - 2 * $width - $pin_channel}]
lappend layout {*}[place_pair $pattern $east_start $core_y1]

lassign [size [lindex $fifo 0]] width
set fifo_width [expr {2 * $width + $pin_channel}]
set fifo_start [expr {$centre - $fifo_width / 2}]
foreach entry [place_pair $fifo $fifo_start ""] {
    lassign $entry name x y orient
    lappend layout [list $name $x $core_y0 $orient]
}

# Snap each macro to the placement grid and fix it
# The SRAM pins are M4 bars, which the router reaches only on an M4 track, so a macro's height
# is snapped down to a whole multiple of both the row height and the M4 track pitch.
foreach entry $layout {
    lassign $entry name x y orient
    set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
    set y [expr {$core_y0 + floor(($y - $core_y0) / $macro_y_grid + 1e-6) * $macro_y_grid}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set halo [expr {round($macro_halo * $dbu)}]
    $inst setHalo $halo $halo $halo $halo
    puts [format "floorplan: %-32s %-6s at %8.3f %8.3f" $name $orient $x $y]
}

# Keep-outs
# The pin channels between facing macros are capped in density, to leave room for the escape
# routing of some 140 pins on each side. The gap between back-to-back banks is closed outright.
proc macro_box {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# The cap stops short of the end caps at the row ends, which check_placement would count as
# fixed cells under a blockage.
set end_cap [expr {$macro_halo + 3 * $site_width}]
foreach pair [concat $body_pairs [list $pattern $fifo]] {
    lassign [macro_box [lindex $pair 0]] x0 y0 channel_start y1
    lassign [macro_box [lindex $pair 1]] channel_end
    set region [list [expr {$channel_start + $end_cap}] $y0 [expr {$channel_end - $end_cap}] $y1]
    create_blockage -region $region -max_density $channel_density
}
lassign [macro_box [lindex $body 1]] x0 y0 gap_start
lassign [macro_box [lindex $body 2]] gap_end
create_blockage -region [list $gap_start $y0 $gap_end $core_y1]

# Pins
# North: host streams around core_clk at mid-north. South: lane bundles in PHY order from the
# west, each as transmit data, clock, reset and receive data, with tx_clk at mid-south between
# lanes 1 and 2. West: scan inputs, east: scan outputs, both below the macros.
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

proc place_row {pins layer edge start pitch} {
    global die_x0 die_y0 die_x1 die_y1 pin_order
    set position $start
    foreach pin $pins {
        switch $edge {
            north { set location [list $position $die_y1] }
            south { set location [list $position $die_y0] }
            west  { set location [list $die_x0 $position] }
            east  { set location [list $die_x1 $position] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        lappend pin_order [list $edge $pin]
        set position [expr {$position + $pitch}]
    }
}

set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set pin_order {}

# North
# The host pins fit between the north macros at three M5 tracks apart or more.
set s_axis [concat [bus s_axis_tdata 128] [bus s_axis_tkeep 16] s_axis_tlast s_axis_tvalid s_axis_tready]
set m_axis [concat [bus m_axis_tdata 64] m_axis_tlast m_axis_tvalid m_axis_tready]
set west_room [expr {$centre - $west_end - 2 * $macro_halo}]
set east_room [expr {$east_start - $centre - 2 * $macro_halo}]
set pitch [expr {min($host_pin_pitch, $west_room / ([llength $s_axis] + 1), $east_room / ([llength $m_axis] + 2))}]
if {$pitch < 0.144} {
    error "floorplan: the host pins need a pitch of [format %.3f $pitch] um between the north macros"
}
place_row $s_axis M5 north [expr {$centre - $pitch * ([llength $s_axis] + 1)}] $pitch
place_row {core_clk core_rst_n} M5 north [expr {$centre - $pitch / 2}] $pitch
place_row $m_axis M5 north [expr {$centre + $pitch * 2}] $pitch

# South
set fifo_end [expr {$fifo_start + $fifo_width}]
set half [expr {$fifo_start - $core_x0 - 2 * $macro_halo}]
foreach lane {0 1 2 3} {
    set bundle [concat [bus tx_lane${lane}_data 32] rx_clk$lane rx_rst_n$lane [bus rx_lane${lane}_data 32]]
    set span [expr {$half / 2}]
    set pitch [expr {min($lane_pin_pitch, $span / [llength $bundle])}]
    set base [expr {$lane < 2 ? $core_x0 + $lane * $span : $fifo_end + 2 * $macro_halo + ($lane - 2) * $span}]
    place_row $bundle M5 south [expr {$base + ($span - $pitch * ([llength $bundle] - 1)) / 2}] $pitch
    if {$lane == 1} {
        place_row {tx_clk tx_rst_n} M5 south [expr {$centre - $lane_pin_pitch / 2}] $lane_pin_pitch
    }
}

# West and east
set low_room [expr {$core_y1 - [um [[[$block findInst [lindex $body 0]] getMaster] getHeight]] - 2 * $macro_halo - $core_y0}]
set scan_inputs [concat scan_en scan_mode [bus scan_in 16]]
set pitch [expr {min($scan_pin_pitch, $low_room / [llength $scan_inputs])}]
place_row $scan_inputs M4 west [expr {$core_y0 + $pitch}] $pitch
place_row [bus scan_out 16] M4 east [expr {$core_y0 + $pitch}] $pitch

set unplaced {}
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports without a place: [lrange $unplaced 0 9]"
}

# The pin order for the integrator: constraints/pin_order.txt is a copy, held to this one by CI.
set order_file [open $build_dir/pin_order.txt w]
puts $order_file "# totana_psx pin order: edge and port, west to east on north and south, south to north on west and east"
foreach entry $pin_order {
    puts $order_file [join $entry " "]
}
close $order_file

# Taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build_dir/1_floorplan.odb
