# -----------------------------------------------------------------------------
# floorplan.tcl : scan flops, die, macros, rows and pins
# -----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count

set out_dir $build_dir/floorplan
file mkdir $out_dir

# =============================================================================
# Netlist
# =============================================================================

read_views $liberty_ss
read_verilog $build_dir/synth/$design.v
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]

# ABC chains its buffers on high-fanout nets (24 in series on one select of
# HB2 cost 1.4 ns), so they are removed and placement buffers those nets again
remove_buffers

# =============================================================================
# Scan flops
# =============================================================================

# Each plain flop becomes the scan flop of its size and Vt. SE goes to scan_en
# and SI to the flop's own D net, which keeps the flop's function in both modes
# until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF[HL]QNx[123])_ASAP7_75t_(L|R|SL)$} $master_name -> plain vt]} {
        continue
    }
    set scan_master [$db findMaster [dict get $flop_scan_map $plain]_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets D]
    incr swapped
}
puts "scan flops: $swapped"

# =============================================================================
# Die size
# =============================================================================

set dbu [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_height [expr {$core_rows * $row_height}]
set core_width  [expr {$aspect_ratio * $core_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# place_macro snaps a macro to the pin tracks, so a north macro is flush with
# the core top only for some row counts. A trial placement of one north bank
# confirms it for the frozen count.
set trial_macro [$block findInst u_backlog_a.u_bank_0.u_macro]
set trial_height [expr {double([[$trial_macro getMaster] getHeight]) / $dbu}]
$trial_macro setPlacementStatus UNPLACED
place_macro -macro_name [$trial_macro getName] \
    -location [list $margin_x [expr {$margin_y + $core_height - $trial_height}]] -orientation MX
if {[[$trial_macro getBBox] yMax] != round(($margin_y + $core_height) * $dbu)} {
    error "$core_rows rows do not place the north macros flush with the core top"
}
set rows $core_rows
set start_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
$trial_macro setPlacementStatus UNPLACED
puts [format "cells %.1f um2, macros %.1f um2, %.2f%% of the core, rows %d, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area $start_utilization $rows $core_width $core_height $die_width $die_height]

# =============================================================================
# Macros
# =============================================================================

set core_left   $margin_x
set core_right  [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top    [expr {$margin_y + $core_height}]
set scale       [expr {$core_width / $plan_width}]

proc plan_x {edge} {
    global core_left scale plan_edges
    return [expr {$core_left + $scale * [lindex $plan_edges $edge]}]
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Network A lines the north edge and B the south edge. Pins lie on the macro's
# west edge in R0, with the control pins at its top. North macros are MX (pins
# west) or R180 (pins east) and south macros R0 or MY, so the control pins of
# every macro face the middle band.
proc place_in_band {name network x pins_facing} {
    global core_top core_bottom
    lassign [macro_size $name] width height
    if {$network eq "a"} {
        set y [expr {$core_top - $height}]
        set orient [expr {$pins_facing eq "west" ? "MX" : "R180"}]
    } else {
        set y $core_bottom
        set orient [expr {$pins_facing eq "west" ? "R0" : "MY"}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    return [expr {$x + $width}]
}

# Hard blockage over a channel between two macros, the full band height
proc block_channel {x1 x2 network height} {
    global core_top core_bottom dbu block
    if {$network eq "a"} {
        set y1 [expr {$core_top - $height}]
        set y2 $core_top
    } else {
        set y1 $core_bottom
        set y2 [expr {$core_bottom + $height}]
    }
    set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    return [odb::dbBlockage_create $block {*}$box]
}

set bank_height    [lindex [macro_size u_backlog_a.u_bank_0.u_macro] 1]
set buffer_width   [lindex [macro_size u_output_a.u_buffer_0.u_macro] 0]
set buffer_height  [lindex [macro_size u_output_a.u_buffer_0.u_macro] 1]
set context_height [lindex [macro_size u_sequencer.u_context_a.u_macro] 1]

# Backlog banks, two facing pairs
set bank_start [expr {max([plan_x 1], $core_left + $row_min_width + $macro_halo)}]
foreach network {a b} {
    set x $bank_start
    foreach {first second} {0 1 2 3} {
        set x [place_in_band u_backlog_$network.u_bank_$first.u_macro $network $x east]
        block_channel $x [expr {$x + $pair_channel}] $network $bank_height
        set x [expr {$x + $pair_channel}]
        set x [place_in_band u_backlog_$network.u_bank_$second.u_macro $network $x west]
    }
}

# Context macros, pins west onto a partly blocked channel
foreach network {a b} {
    set x [plan_x 3]
    set context_right [place_in_band u_sequencer.u_context_$network.u_macro $network $x west]
    set channel [block_channel [expr {$x - $pin_channel}] $x $network $context_height]
    $channel setMaxDensity $pin_channel_density
}

# Output buffers, a facing pair flush with the east corner
foreach network {a b} {
    set x [expr {$core_right - 2 * $buffer_width - $pair_channel}]
    set x [place_in_band u_output_$network.u_buffer_0.u_macro $network $x east]
    block_channel $x [expr {$x + $pair_channel}] $network $buffer_height
    place_in_band u_output_$network.u_buffer_1.u_macro $network [expr {$x + $pair_channel}] west
}
set buffer_left [expr {$core_right - 2 * $buffer_width - $pair_channel}]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# =============================================================================
# Rows and taps
# =============================================================================

# Rows shorter than 14 um next to a macro are removed rather than tapped
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# =============================================================================
# Root clock gates
# =============================================================================

# The eight root gates are fixed in one column at the core center, one per row,
# so that the core tree meets them all at one point and placement draws their
# wake-term registers in beside them.
set root_gates {}
foreach inst [$block getInsts] {
    if {[string match {u_gate_*.u_cell} [$inst getName]]} {
        lappend root_gates [$inst getName]
    }
}
if {[llength $root_gates] != 8} {
    error "[llength $root_gates] root clock gates found, 8 expected"
}

set placed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set bbox [$inst getBBox]
        lappend placed_boxes [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
}

proc overlaps_placed {x1 y1 x2 y2} {
    global placed_boxes
    foreach placed $placed_boxes {
        lassign $placed bx1 by1 bx2 by2
        if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} {
            return 1
        }
    }
    return 0
}

set rows_by_y {}
foreach row [$block getRows] {
    dict set rows_by_y [lindex [$row getOrigin] 1] $row
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_pitch  [expr {round($row_height * $dbu)}]
set center_x   [expr {round(($core_left + $core_right) / 2 * $dbu)}]
set center_row [expr {round(($core_top - $core_bottom) / 2 / $row_height)}]
set gate_row   [expr {$center_row - [llength $root_gates] / 2}]
foreach name [lsort $root_gates] {
    set gate [$block findInst $name]
    set y [expr {round($core_bottom * $dbu) + $gate_row * $row_pitch}]
    if {![dict exists $rows_by_y $y]} {
        error "no row at the core center for $name"
    }
    set row [dict get $rows_by_y $y]
    set origin_x [lindex [$row getOrigin] 0]
    set width [[$gate getMaster] getWidth]
    set x [expr {$origin_x + (($center_x - $width / 2 - $origin_x) / $site_width) * $site_width}]
    while {[overlaps_placed $x $y [expr {$x + $width}] [expr {$y + $row_pitch}]]} {
        incr x $site_width
    }
    $gate setOrient [$row getOrient]
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    lappend placed_boxes [list $x $y [expr {$x + $width}] [expr {$y + $row_pitch}]]
    incr gate_row
}

# =============================================================================
# Pins
# =============================================================================

set band_height [expr {max($bank_height, $buffer_height, $context_height) + $macro_halo}]
set middle      [expr {($core_bottom + $core_top) / 2}]
set band_low    [expr {$core_bottom + $band_height}]
set band_high   [expr {$core_top - $band_height}]
set port_left   [expr {$context_right + $macro_halo}]
set port_right  [expr {$buffer_left - $macro_halo}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}

set lane_a   [port_names {fclk_a lane_a_data[*] lane_a_frame lane_a_rst_n}]
set lane_b   [port_names {fclk_b lane_b_data[*] lane_b_frame lane_b_rst_n}]
set stream_a [port_names {m_axis_a_*}]
set stream_b [port_names {m_axis_b_*}]
set register [port_names {ctl_clk ctl_rst_n cfg_*}]
set test     [port_names {core_clk core_rst_n test_mode scan_en scan_in[*] scan_out[*]}]

set_io_pin_constraint -pin_names $lane_a   -region [format "left:%.3f-%.3f"   $middle $band_high]
set_io_pin_constraint -pin_names $lane_b   -region [format "left:%.3f-%.3f"   $band_low $middle]
set_io_pin_constraint -pin_names $stream_a -region [format "right:%.3f-%.3f"  $middle $band_high]
set_io_pin_constraint -pin_names $stream_b -region [format "right:%.3f-%.3f"  $band_low $middle]
set_io_pin_constraint -pin_names $register -region [format "top:%.3f-%.3f"    $port_left $port_right]
set_io_pin_constraint -pin_names $test     -region [format "bottom:%.3f-%.3f" $port_left $port_right]

place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver \
    -group_pins $lane_a -group_pins $lane_b

# =============================================================================
# Checkpoint
# =============================================================================

report_design_area
write_db $out_dir/$design.odb
