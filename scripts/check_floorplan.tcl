# -----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against the floorplan rules
# -----------------------------------------------------------------------------

source flow/settings.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place/$design.odb"}]
if {![file exists $database]} {
    puts "FAIL database: $database is missing"
    puts "0 passed, 1 failed"
    exit 1
}

read_views $liberty_ss
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc check {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Overlap area of two boxes given as {x1 y1 x2 y2}
proc overlap {first second} {
    lassign $first ax1 ay1 ax2 ay2
    lassign $second bx1 by1 bx2 by2
    set width  [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
    return [expr {$width > 0 && $height > 0 ? $width * $height : 0}]
}

proc box {object} {
    set bbox [$object getBBox]
    return [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
}

set die_area [$block getDieArea]
set die  [list [$die_area xMin] [$die_area yMin] [$die_area xMax] [$die_area yMax]]
set core [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] \
               [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]]
lassign $core core_left core_bottom core_right core_top

# =============================================================================
# Utilization and outline
# =============================================================================

# The core was sized for 52% at RTL freeze. Rounding to an even row count
# moves that by less than 0.3 point, and the buffers and upsizing of placement
# repair add up to 3 points more. Beyond that the frozen outline no longer fits.
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [expr {$core_right - $core_left}]] * [um [expr {$core_top - $core_bottom}]]}]
set percent [expr {100.0 * $used / $core_area}]
check utilization [expr {$percent >= 51.7 && $percent <= 55.0}] [format "%.2f%% (51.7 to 55.0)" $percent]

# The outline is frozen at RTL freeze and given to chip integration
set frozen_die  {0.000 0.000 273.780 182.520}
set frozen_core {3.240 2.160 270.540 180.360}
set die_um  [lmap value $die {format %.3f [um $value]}]
set core_um [lmap value $core {format %.3f [um $value]}]
check outline [expr {$die_um eq $frozen_die && $core_um eq $frozen_core}] \
    "die {$die_um}, core {$core_um} (die {$frozen_die}, core {$frozen_core})"

lassign $die die_left die_bottom die_right die_top
set die_aspect  [expr {double($die_right - $die_left) / ($die_top - $die_bottom)}]
set core_aspect [expr {double($core_right - $core_left) / ($core_top - $core_bottom)}]
check aspect [expr {abs($die_aspect - 1.5) < 0.005 && abs($core_aspect - 1.5) < 0.005}] \
    [format "die %.4f, core %.4f (1.5)" $die_aspect $core_aspect]

# =============================================================================
# Macros
# =============================================================================

# Instance, band, side of its pins
set macro_plan {}
foreach network {a b} {
    foreach bank {0 1 2 3} side {east west east west} {
        lappend macro_plan u_backlog_$network.u_bank_$bank.u_macro $network $side
    }
    lappend macro_plan u_sequencer.u_context_$network.u_macro $network west
    lappend macro_plan u_output_$network.u_buffer_0.u_macro $network east
    lappend macro_plan u_output_$network.u_buffer_1.u_macro $network west
}

# North macros face down (MX pins west, R180 pins east), south macros face up
set orient_plan {a,west MX a,east R180 b,west R0 b,east MY}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
check macro_count [expr {[llength $macros] == 14}] "[llength $macros] macros (14)"

foreach {name network side} $macro_plan {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        check macro:$name 0 "not found"
        continue
    }
    set orient [$inst getOrient]
    set wanted [dict get $orient_plan $network,$side]
    set status [$inst getPlacementStatus]
    check orientation:$name [expr {$orient eq $wanted}] "$orient ($wanted, pins $side)"

    lassign [box $inst] x1 y1 x2 y2
    set gap [expr {$network eq "a" ? $core_top - $y2 : $y1 - $core_bottom}]
    check flush:$name [expr {$gap == 0 && $status in {FIRM LOCKED COVER}}] \
        [format "%.3f um from the %s core edge, %s" [um $gap] [expr {$network eq "a" ? "north" : "south"}] $status]
}

# =============================================================================
# Keep-outs
# =============================================================================

set halo_dbu [expr {round($macro_halo * $dbu)}]
# Filler cells of the final database take no part in the density rules
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER" && [$inst isPlaced]} {
        lappend cells $inst
    }
}

set intruders 0
foreach name $macros {
    lassign [box [$block findInst $name]] x1 y1 x2 y2
    set keepout [list [expr {$x1 - $halo_dbu}] [expr {$y1 - $halo_dbu}] [expr {$x2 + $halo_dbu}] [expr {$y2 + $halo_dbu}]]
    foreach inst $cells {
        if {[overlap $keepout [box $inst]] > 0} {
            incr intruders
        }
    }
}
check halo [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

# Channels between the facing macros of each pair: blocked and empty
foreach {left right} {
    u_backlog_a.u_bank_0 u_backlog_a.u_bank_1  u_backlog_a.u_bank_2 u_backlog_a.u_bank_3
    u_backlog_b.u_bank_0 u_backlog_b.u_bank_1  u_backlog_b.u_bank_2 u_backlog_b.u_bank_3
    u_output_a.u_buffer_0 u_output_a.u_buffer_1  u_output_b.u_buffer_0 u_output_b.u_buffer_1
} {
    lassign [box [$block findInst $left.u_macro]]  lx1 ly1 lx2 ly2
    lassign [box [$block findInst $right.u_macro]] rx1 ry1 rx2 ry2
    set channel [list $lx2 [expr {max($ly1, $ry1)}] $rx1 [expr {min($ly2, $ry2)}]]
    set channel_area [expr {double($rx1 - $lx2) * (min($ly2, $ry2) - max($ly1, $ry1))}]
    set covered 0.0
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] == 0.0 && ![$blockage isSoft]} {
            set covered [expr {$covered + [overlap $channel [box $blockage]]}]
        }
    }
    set inside 0
    foreach inst $cells {
        if {[overlap $channel [box $inst]] > 0} {
            incr inside
        }
    }
    check channel:$left [expr {$channel_area > 0 && $covered >= $channel_area && $inside == 0}] \
        [format "%.2f um wide, %.0f%% blocked, %d cells" [um [expr {$rx1 - $lx2}]] \
            [expr {$channel_area > 0 ? 100.0 * $covered / $channel_area : 0}] $inside]
}

# Pin channel west of each context macro: filled to half at most, with 10
# points for the legalizer, which moves cells in after the blockage is released
foreach network {a b} {
    lassign [box [$block findInst u_sequencer.u_context_$network.u_macro]] x1 y1 x2 y2
    set channel [list [expr {$x1 - round($pin_channel * $dbu)}] $y1 [expr {$x1 - $halo_dbu}] $y2]
    set area [expr {double([lindex $channel 2] - [lindex $channel 0]) * ($y2 - $y1)}]
    set filled 0.0
    foreach inst $cells {
        set filled [expr {$filled + [overlap $channel [box $inst]]}]
    }
    set density [expr {100.0 * $filled / $area}]
    check pin_channel:$network [expr {$density <= $pin_channel_density + 10}] \
        [format "%.1f%% filled (%d%% planned)" $density $pin_channel_density]
}

set short_rows 0
foreach row [$block getRows] {
    if {[um [[$row getBBox] dx]] < $row_min_width} {
        incr short_rows
    }
}
check rows [expr {$short_rows == 0}] "$short_rows rows shorter than $row_min_width um"

# =============================================================================
# Pins
# =============================================================================

set middle [expr {($core_bottom + $core_top) / 2}]

# Port pattern, edge, half of the edge
set pin_plan {
    fclk_a west upper   lane_a_* west upper
    fclk_b west lower   lane_b_* west lower
    m_axis_a_* east upper   m_axis_b_* east lower
    ctl_clk north any   ctl_rst_n north any   cfg_* north any
    core_clk south any  core_rst_n south any  test_mode south any
    scan_en south any   scan_in* south any    scan_out* south any
}

set misplaced {}
set planned 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set rule {}
    foreach {pattern edge half} $pin_plan {
        if {[string match $pattern $name]} {
            set rule [list $edge $half]
            break
        }
    }
    if {$rule eq {}} {
        lappend misplaced "$name (no rule)"
        continue
    }
    incr planned
    lassign $rule edge half
    foreach bpin [$bterm getBPins] {
        set pin_box [$bpin getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
        set on_edge [dict get [list \
            west  [expr {[$pin_box xMin] == $die_left}] \
            east  [expr {[$pin_box xMax] == $die_right}] \
            north [expr {[$pin_box yMax] == $die_top}] \
            south [expr {[$pin_box yMin] == $die_bottom}]] $edge]
        set in_half [expr {$half eq "any" || ($half eq "upper" ? $y >= $middle : $y <= $middle)}]
        set wanted_layer [expr {$edge in {west east} ? $pin_layer_hor : $pin_layer_ver}]
        if {!$on_edge || !$in_half || $layer ne $wanted_layer} {
            lappend misplaced "$name ($edge $half, $layer)"
        }
    }
}
check pin_sides [expr {[llength $misplaced] == 0}] \
    "$planned ports, [llength $misplaced] misplaced [lrange $misplaced 0 5]"

# =============================================================================
# Routing layers
# =============================================================================

check signal_layers [expr {$signal_layers eq {M2 M7} && $clock_layers eq {M4 M7}}] \
    "signals [join $signal_layers -], clocks [join $clock_layers -]"

# Supply wires run on the M1 and M2 rails and the M8 and M9 straps only, and
# every supply pin is on M9. Landing pads of the via stacks (DRCFILL) are vias.
set stray {}
set straps [dict create {*}[concat {*}[lmap layer $power_layers {list $layer 0}]]]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        lappend stray "$net_name missing"
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getWireShapeType] eq "DRCFILL"} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer ni [concat M1 M2 $power_layers]} {
                lappend stray "$net_name on $layer"
            } elseif {[dict exists $straps $layer] && [$wire getWireShapeType] eq "STRIPE"} {
                dict incr straps $layer
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach pin_box [$bpin getBoxes] {
                set layer [[$pin_box getTechLayer] getName]
                if {$layer ne "M9"} {
                    lappend stray "$net_name pin on $layer"
                }
            }
        }
    }
}
set stray [lsort -unique $stray]
check power_layers [expr {$power_layers eq {M8 M9} && [llength $stray] == 0 && [dict get $straps M8] > 0 && [dict get $straps M9] > 0}] \
    "M8 [dict get $straps M8] and M9 [dict get $straps M9] straps, stray: [expr {[llength $stray] ? $stray : {none}}]"

# =============================================================================
# Scan flops
# =============================================================================

# Placement buffers the scan enable, so each SE pin is traced back through
# buffers to the port
proc from_scan_enable {net} {
    global enable_nets
    if {[dict exists $enable_nets $net]} {
        return [dict get $enable_nets $net]
    }
    set found 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_en"} {
            set found 1
        }
    }
    set driver [$net getFirstOutput]
    if {!$found && $driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        set found [from_scan_enable [[[$driver getInst] findITerm A] getNet]]
    }
    dict set enable_nets $net $found
    return $found
}

set plain 0
set unwired 0
set scan_flops 0
set enable_nets {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFF[HL]QNx} $master_name]} {
        incr plain
    } elseif {[regexp {^SDF[HL]x} $master_name]} {
        incr scan_flops
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL" || ![from_scan_enable $net]} {
            incr unwired
        }
    }
}
check scan_flops [expr {$plain == 0 && $unwired == 0 && $scan_flops > 0}] \
    "$scan_flops scan flops, $plain plain flops, $unwired with SE off scan_en"

# =============================================================================
# Scan chains
# =============================================================================

# Driver of a net behind any buffers: {pin INSTANCE/PIN}, {port NAME} or none
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return [list pin [$inst getName]/[[$driver getMTerm] getName]]
        }
        set net [[$inst findITerm A] getNet]
    }
    return none
}

# Clock port above a clock pin, through the tree's buffers and the clock gates
proc clock_port {net} {
    global clock_ports
    if {[dict exists $clock_ports $net]} {
        return [dict get $clock_ports $net]
    }
    set port none
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$port eq "none" && $driver ne "NULL"} {
        set inst [$driver getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set port [clock_port [[$inst findITerm A] getNet]]
        } elseif {[$inst findITerm GCLK] ne "NULL"} {
            set port [clock_port [[$inst findITerm CLK] getNet]]
        }
    }
    dict set clock_ports $net $port
    return $port
}

# The chain list names instances as the timer does, without escapes
proc find_flop {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

set stitched 0
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        lassign [source_of [$bterm getNet]] kind driver
        if {$kind eq "pin" && [regexp {^(.*)/QN$} $driver -> name]
            && [regexp {^SDF[HL]x} [[[$block findInst $name] getMaster] getName]]} {
            set stitched 1
        }
    }
}

set chains_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$build_dir/scan/chains.txt"}]
if {!$stitched} {
    puts "scan chains: not run, no scan_out port of $database is driven by a scan flop (not stitched)"
} elseif {![file exists $chains_file]} {
    check chain_list 0 "$chains_file is missing for a stitched database"
} else {
    # Lines: chain, position, instance, clock, edge
    set chains {}
    set unread {}
    set handle [open $chains_file]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^\s*(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(rise|fall)\s*$} $line -> chain position name clock edge]} {
            lappend unread $number
            continue
        }
        dict lappend chains $chain [list $position $name $clock $edge]
    }
    close $handle
    check chain_list [expr {[llength $unread] == 0 && [dict size $chains] > 0}] \
        "$chains_file, [dict size $chains] chains, [llength $unread] lines unread [lrange $unread 0 4]"

    set chain_clocks {
        0 core_clk  1 core_clk  2 core_clk  3 core_clk
        4 core_clk  5 core_clk  6 core_clk  7 core_clk
        8 fclk_a    9 fclk_b   10 ctl_clk
    }
    set indices [lsort -integer [dict keys $chains]]
    set gaps {}
    foreach chain $indices {
        set entries [lsort -integer -index 0 [dict get $chains $chain]]
        dict set chains $chain $entries
        set index 0
        foreach entry $entries {
            if {[lindex $entry 0] != $index} {
                lappend gaps $chain
                break
            }
            incr index
        }
    }
    check chain_count [expr {$indices eq [dict keys $chain_clocks] && [llength $gaps] == 0}] \
        "chains [join $indices {, }] (0 to 10), chains with gaps in their positions: [expr {[llength $gaps] ? $gaps : {none}}]"

    puts [format "%-6s %-9s %7s %6s %6s  %s" chain clock flops fall rise last]
    set clock_ports {}
    set wrong_clock {}
    set lengths {}
    set lane_order {}
    set sync_ends {}
    set listed {}
    set missing {}
    set links {}
    foreach chain $indices {
        set entries [dict get $chains $chain]
        set wanted [expr {[dict exists $chain_clocks $chain] ? [dict get $chain_clocks $chain] : "none"}]
        set edges {}
        set previous [list port "scan_in\[$chain\]"]
        foreach entry $entries {
            lassign $entry position name clock edge
            lappend edges $edge
            set inst [find_flop $name]
            if {$inst eq "NULL" || ![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> polarity]} {
                lappend missing $name
                set previous none
                continue
            }
            dict incr listed [$inst getName]
            set actual_edge [expr {$polarity eq "L" ? "fall" : "rise"}]
            set actual_clock [clock_port [[$inst findITerm CLK] getNet]]
            if {$clock ne $wanted || $actual_clock ne $wanted || $edge ne $actual_edge} {
                lappend wrong_clock "$chain:$name ($clock $edge listed, $actual_clock $actual_edge)"
            }
            if {[source_of [[$inst findITerm SI] getNet]] ne $previous} {
                lappend links "$chain:$name SI"
            }
            set previous [list pin [$inst getName]/QN]
        }
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_out eq "NULL" || [source_of [$scan_out getNet]] ne $previous} {
            lappend links "scan_out\[$chain\]"
        }
        if {$chain <= 7} {
            lappend lengths [llength $entries]
        }
        set first_rise [lsearch -exact $edges rise]
        if {$chain in {8 9} && $first_rise >= 0 && [lsearch -exact [lrange $edges $first_rise end] fall] >= 0} {
            lappend lane_order $chain
        }
        set last [lindex $entries end 1]
        if {[string match *.sync_first* $last]} {
            lappend sync_ends "$chain:$last"
        }
        puts [format "%-6s %-9s %7d %6d %6d  %s" $chain $wanted [llength $entries] \
            [llength [lsearch -all $edges fall]] [llength [lsearch -all $edges rise]] $last]
    }

    check chain_clocks [expr {[llength $wrong_clock] == 0}] \
        "[llength $wrong_clock] flops off their chain's clock or edge [lrange $wrong_clock 0 2]"
    set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
    check chain_balance [expr {[llength $lengths] == 8 && $spread >= 0 && $spread <= 1}] \
        "core_clk chains of [lsort -unique -integer $lengths] flops, within one flop"
    check lane_chain_order [expr {[llength $lane_order] == 0}] \
        "falling-edge flops first in chains 8 and 9, out of order: [expr {[llength $lane_order] ? $lane_order : {none}}]"

    # First stages are known by their register name in sync_cell. Finding none
    # means that the names changed and the rule would check nothing.
    set first_stages 0
    foreach inst [$block getInsts] {
        if {[string match *.sync_first* [$inst getName]] && [regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
            incr first_stages
        }
    }
    check chain_ends [expr {$first_stages > 0 && [llength $sync_ends] == 0}] \
        "$first_stages synchronizer first stages found, chains ending on one: [expr {[llength $sync_ends] ? $sync_ends : {none}}]"

    set unlisted 0
    foreach inst [$block getInsts] {
        if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && ![dict exists $listed [$inst getName]]} {
            incr unlisted
        }
    }
    set repeated [llength [lmap {name count} $listed {if {$count > 1} {set name} else continue}]]
    check chain_membership [expr {$unlisted == 0 && $repeated == 0 && [llength $missing] == 0}] \
        "$unlisted scan flops in no chain, $repeated in more than one, [llength $missing] listed names not scan flops [lrange $missing 0 2]"
    check chain_links [expr {[llength $links] == 0}] \
        "[llength $links] SI pins or scan_out ports not driven by the previous flop's QN or scan_in [lrange $links 0 4]"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
