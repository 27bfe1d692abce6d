# -----------------------------------------------------------------------------
# cts.tcl : clock trees and timing repair at SS and FF
# -----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count

set out_dir $build_dir/cts
file mkdir $out_dir

# =============================================================================
# Views at SS and FF
# =============================================================================

# The macros have one view, read into both corners, and its second reading
# only warns. The kit's RVT FF view of the simple cells is a later release
# whose XOR, XNOR and half-adder arcs differ from the SS view, and those arcs
# keep the SS view's set here.
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
define_corners ss ff
foreach lib [concat $liberty_ss $macro_liberty] {
    read_liberty -corner ss $lib
}
foreach lib [concat [kit_liberty FF] $macro_liberty] {
    read_liberty -corner ff $lib
}

read_db $build_dir/scan/$design.odb
read_sdc constraints/func.sdc
set_dont_use $dont_use

source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The platform's clock wire estimate is 51 ohm/um, while M5, in the middle of
# the clock layers, has 19
set_wire_rc -clock -layer M5

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The timer's pin name drops the escapes that the database keeps in names
proc pin_name {iterm} {
    return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc center_of {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc clock_point {iterm} {
    global dbu
    set bbox [[$iterm getInst] getBBox]
    return [list [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 / $dbu}] \
                 [expr {([$bbox yMin] + [$bbox yMax]) / 2.0 / $dbu}] [pin_name $iterm]]
}

# =============================================================================
# Core tree structure
# =============================================================================

# The trunk and lane trees are built here from tree cells, and the tree
# builder leaves alone every net that already holds one of its cells. The
# branch roots that it must build behind use the f variant. The clock cells
# are SLVT, because in LVT the engine branch alone came to about 410 ps.
set clock_buffer  BUFx12_ASAP7_75t_SL
set branch_buffer BUFx12f_ASAP7_75t_SL

set root_gates {}
foreach inst [$block getInsts] {
    if {[string match {u_gate_*.u_cell} [$inst getName]]} {
        lappend root_gates $inst
    }
}

# Every register clock pin is given its branch. The tree builder only adds
# buffers, so the pins keep their names through it.
set branch_of {}
set branch_root {}
foreach gate $root_gates {
    regexp {^u_gate_(.*)\.u_cell$} [$gate getName] -> branch
    dict set branch_root $branch [$gate findITerm CLK]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            dict set branch_of [pin_name $iterm] $branch
        }
    }
}

# The free branch (sequencer, register bank, FIFO read sides) lies in small
# groups across the whole die, on which one tree strings long wires to its
# outer leaves. It is split into regions by k-means, and each region gets a
# root buffer of its own beside the gates and a compact tree.
set free_regions 6

proc regions {points count} {
    set sorted [lsort -real -index 0 $points]
    set centers {}
    for {set index 0} {$index < $count} {incr index} {
        lappend centers [lrange [lindex $sorted [expr {($index * 2 + 1) * [llength $sorted] / ($count * 2)}]] 0 1]
    }
    for {set pass 0} {$pass < 20} {incr pass} {
        array unset group
        foreach point $points {
            lassign $point x y
            set nearest 0
            set best 1e12
            for {set index 0} {$index < $count} {incr index} {
                lassign [lindex $centers $index] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $index
                }
            }
            lappend group($nearest) $point
        }
        for {set index 0} {$index < $count} {incr index} {
            if {[info exists group($index)]} {
                lset centers $index [center_of $group($index)]
            }
        }
    }
    return [lmap index [lsort -integer [array names group]] {set group($index)}]
}

set free_points {}
foreach iterm [[$block findNet core_clk] getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $root_gates [$iterm getInst]] < 0} {
        lappend free_points [clock_point $iterm]
    }
}
set gate_box [[lindex $root_gates 0] getBBox]
set center_x [expr {double([$gate_box xMin]) / $dbu - 3.0}]
set center_y [expr {double([$gate_box yMin]) / $dbu}]
set by_x {}
foreach group [regions $free_points $free_regions] {
    lappend by_x [list [lindex [center_of $group] 0] $group]
}
set region 0
foreach entry [lsort -real -index 0 $by_x] {
    set group [lindex $entry 1]
    incr region
    set pins [lmap point $group {lindex $point 2}]
    foreach pin $pins {
        dict set branch_of $pin free_$region
    }
    insert_buffer -buffer_cell $branch_buffer -load_pins [get_pins $pins] \
        -location [list $center_x [expr {$center_y + $region * $row_height}]] \
        -buffer_name free_${region}_root -net_name free_${region}_clock
    set sink [sta::sta_to_db_pin [get_pins [lindex $pins 0]]]
    dict set branch_root free_$region [[[[$sink getNet] getFirstOutput] getInst] findITerm A]
}

# A root gate is a x1 cell, too weak for the wire to a far branch. A gate
# whose registers lie on average more than 40 um away drives one buffer
# beside it, which carries the branch to its tree.
set gate_reach 40.0
foreach gate $root_gates {
    set gate_box [$gate getBBox]
    set points [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        clock_point $iterm
    }]
    lassign [center_of $points] x y
    set distance [expr {abs($x - double([$gate_box xMin]) / $dbu) + abs($y - double([$gate_box yMin]) / $dbu)}]
    if {$distance > $gate_reach} {
        regexp {^u_gate_(.*)\.u_cell$} [$gate getName] -> branch
        insert_buffer -buffer_cell $branch_buffer -net [[[$gate findITerm GCLK] getNet] getName] \
            -location [list [expr {double([$gate_box xMax]) / $dbu + 1.0}] [expr {double([$gate_box yMin]) / $dbu}]] \
            -buffer_name ${branch}_root -net_name ${branch}_gate_clock
    }
}

# The trunk has a buffer at the core_clk pin and one among the branch roots,
# so that the long wire between them carries few loads. The engine, the
# largest and slowest branch, takes its gate straight from the wire.
set engine_clock [[$block findInst u_gate_engine.u_cell] findITerm CLK]
set center_loads {}
foreach iterm [[$block findNet core_clk] getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $engine_clock} {
        lappend center_loads [pin_name $iterm]
    }
}
insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $center_loads] \
    -location [list [expr {$center_x - 3.0}] $center_y] -buffer_name core_trunk_center -net_name core_trunk_clock
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set pin_x [expr {double([[[$block findBTerm core_clk] getBBox] xMin]) / $dbu}]
insert_buffer -buffer_cell $clock_buffer -net core_clk -location [list $pin_x $core_bottom] \
    -buffer_name core_trunk_pin -net_name core_trunk_wire

# =============================================================================
# Lane clock trees
# =============================================================================

# Each lane clock gets two levels: a buffer at the pin and a leaf buffer for
# every cluster of flops. The capture flops, those that the lane pins reach,
# form one cluster of their own, so that they stay on a private two-buffer
# path and see the same insertion as the rest of the domain.
set lane_cluster 24

# Halved across the longer side until no cluster holds more than the limit
proc clusters {points limit} {
    if {[llength $points] <= $limit} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [clusters [lrange $sorted $half end] $limit]]
}

set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
foreach lane {a b} {
    set ports [get_ports [list lane_${lane}_data[*] lane_${lane}_frame]]
    set capture {}
    foreach path [find_timing_paths -from $ports -path_delay max -group_path_count 1000 \
                      -endpoint_path_count 2 -unique_paths_to_endpoint] {
        set capture_sink [[[sta::sta_to_db_pin [get_property $path endpoint]] getInst] findITerm CLK]
        dict set capture [pin_name $capture_sink] [clock_point $capture_sink]
    }
    set rest {}
    foreach iterm [[$block findNet fclk_$lane] getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $capture [pin_name $iterm]]} {
            lappend rest [clock_point $iterm]
            dict set branch_of [pin_name $iterm] fclk_$lane
        }
    }
    foreach pin [dict keys $capture] {
        dict set branch_of $pin lane_${lane}_capture
    }

    set pin_y [expr {double([[[$block findBTerm fclk_$lane] getBBox] yMin]) / $dbu}]
    insert_buffer -buffer_cell $clock_buffer -net fclk_$lane -location [list $core_left $pin_y] \
        -buffer_name lane_${lane}_root -net_name lane_${lane}_clock
    set lane_net [$capture_sink getNet]

    set leaves [concat [list [dict values $capture]] [clusters $rest $lane_cluster]]
    foreach leaf $leaves {
        insert_buffer -buffer_cell $clock_buffer -net [$lane_net getName] \
            -load_pins [get_pins [lmap point $leaf {lindex $point 2}]] -location [center_of $leaf] \
            -buffer_name lane_${lane}_leaf -net_name lane_${lane}_leaf_clock
    }
    puts "lane $lane: [dict size $capture] capture flops, [llength $rest] others, [llength $leaves] leaf buffers"
}

foreach iterm [[$block findNet ctl_clk] getITerms] {
    if {[$iterm isInputSignal]} {
        dict set branch_of [pin_name $iterm] ctl_clk
    }
}

# =============================================================================
# SRAM clock pins
# =============================================================================

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# far ahead of their registers. Their clock pins leave the net here and are
# tapped from their branch once the register trees stand.
set sram_branch {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        dict set sram_branch [$inst getName] [dict get $branch_of [pin_name $pin]]
        dict unset branch_of [pin_name $pin]
        $pin disconnect
    }
}

# =============================================================================
# Clock tree synthesis
# =============================================================================

# The branches are balanced below rather than by the tree builder, which
# would string delay buffers along the trunk
set cluster_size     30
set cluster_diameter 30
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable \
    -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
    -no_insertion_delay -dont_use_dummy_load

set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/func.sdc
estimate_parasitics -placement

# =============================================================================
# Tree measures
# =============================================================================

# Latency of the active edge at a clock pin: late at SS, early at FF. Every
# clock falls at half its period.
proc clock_arrival {pin side} {
    if {[string match SDFL* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set period [get_property [lindex [get_property $pin clocks] 0] period]
        return [expr {[get_property $pin arrival_${side}_fall] - $period / 2}]
    }
    return [get_property $pin arrival_${side}_rise]
}

# {branch {sinks min mean max}} over the register clock pins
proc branch_figures {side} {
    global branch_of
    array set low {}
    array set high {}
    array set total {}
    array set count {}
    dict for {name branch} $branch_of {
        set arrival [clock_arrival [get_pins $name] $side]
        if {![info exists count($branch)]} {
            set low($branch) $arrival
            set high($branch) $arrival
            set total($branch) 0.0
            set count($branch) 0
        }
        set low($branch)   [expr {min($low($branch), $arrival)}]
        set high($branch)  [expr {max($high($branch), $arrival)}]
        set total($branch) [expr {$total($branch) + $arrival}]
        incr count($branch)
    }
    set figures {}
    foreach branch [lsort [array names count]] {
        dict set figures $branch [list $count($branch) $low($branch) \
            [expr {$total($branch) / $count($branch)}] $high($branch)]
    }
    return $figures
}

# Arrivals by branch, with the arrival at each core branch root, and the lead
# of each SRAM clock over its branch's registers once the SRAMs are tapped
proc report_tree {file {srams 1}} {
    global sram_branch branch_root
    set slow [branch_figures max]
    set fast [branch_figures min]
    set report [open $file w]
    puts $report [format "%-16s %6s %8s  %-23s  %-23s" branch sinks "root SS" \
        "SS min / mean / max" "FF min / mean / max"]
    dict for {branch figures} $slow {
        lassign $figures sinks low mean high
        lassign [dict get $fast $branch] - fast_low fast_mean fast_high
        set root "-"
        if {[dict exists $branch_root $branch]} {
            set root [format %.1f [get_property [get_pins [pin_name [dict get $branch_root $branch]]] arrival_max_rise]]
        }
        puts $report [format "%-16s %6d %8s  %6.1f %7.1f %7.1f   %6.1f %7.1f %7.1f" \
            $branch $sinks $root $low $mean $high $fast_low $fast_mean $fast_high]
    }
    if {$srams} {
        puts $report ""
        puts $report [format "%-36s %-10s %14s %14s" SRAM branch "SS lead (ps)" "FF lead (ps)"]
        dict for {sram branch} $sram_branch {
            set pin [get_pins [string map {\\ ""} $sram]/clk]
            puts $report [format "%-36s %-10s %14.1f %14.1f" [string map {\\ ""} $sram] $branch \
                [expr {[lindex [dict get $slow $branch] 2] - [get_property $pin arrival_max_rise]}] \
                [expr {[lindex [dict get $fast $branch] 2] - [get_property $pin arrival_min_rise]}]]
        }
    }
    close $report
    puts [exec cat $file]
}

# =============================================================================
# SRAM clocks
# =============================================================================

# Each SRAM gets a clock buffer beside its pin, fed from the net of its
# branch's tree whose arrival puts the SRAM ahead of the branch's registers
# at FF, which keeps the hold time at the SRAM inputs. The routed lead comes
# out larger than this placement estimate: a lead of 40 ps here put SRAM
# pins 82 to 97 ps ahead of the latest register at SS after routing (runs L1
# and C6), over the core_clk skew bar of 80 ps. A lead of 22 ps here aims at
# about 35 ps at FF once routed.
set sram_lead  22.0
set tap_delay  15.0
set tap_reach  60.0

proc tree_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $nets
}

set sram_tap {}
set fast_means {}
dict for {branch figures} [branch_figures min] {
    dict set fast_means $branch [lindex $figures 2]
}

dict for {sram branch} $sram_branch {
    set macro [$block findInst $sram]
    set clock_pin [$macro findITerm clk]
    set pin_box [$clock_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set target [expr {[dict get $fast_means $branch] - $sram_lead - $tap_delay}]

    set best ""
    set best_error 1e9
    set root_net [[[[dict get $branch_root $branch] getInst] findITerm GCLK] getNet]
    foreach net [tree_nets $root_net] {
        set driver [$net getFirstOutput]
        set reach 1e9
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set reach [expr {min($reach, (abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)) / double($dbu))}]
        }
        if {$reach > $tap_reach} {
            continue
        }
        set error [expr {abs([get_property [get_pins [pin_name $driver]] arrival_min_rise] - $target)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    if {$best eq ""} {
        error "no tree net of $branch within $tap_reach um of $sram"
    }

    set macro_box [$macro getBBox]
    set side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
    set edge [expr {$side < 0 ? [$macro_box xMin] : [$macro_box xMax]}]
    set tap [odb::dbInst_create $block [$db findMaster $clock_buffer] [string map {.u_macro ""} $sram].clock_tap]
    $tap setLocation [expr {$edge + $side * round(2.0 * $dbu) - ($side < 0 ? [[$tap getMaster] getWidth] : 0)}] \
        [expr {$pin_y - $pin_y % [[$tap getMaster] getHeight]}]
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $best
    set tap_net [odb::dbNet_create $block [$tap getName]_clock]
    [$tap findITerm Y] connect $tap_net
    $clock_pin connect $tap_net
    dict set sram_tap $sram $tap
}
estimate_parasitics -placement

# A tap that ends short of the lead moves up its tree by one buffer, and the
# trim below takes off what it then has too much. The taps load the tree, so
# the branch means are taken again.
set means_now {}
dict for {branch figures} [branch_figures min] {
    dict set means_now $branch [lindex $figures 2]
}
set moved 0
dict for {sram tap} $sram_tap {
    set branch [dict get $sram_branch $sram]
    set arrival [get_property [get_pins [pin_name [[$block findInst $sram] findITerm clk]]] arrival_min_rise]
    set net [[$tap findITerm A] getNet]
    set driver [[$net getFirstOutput] getInst]
    if {[dict get $means_now $branch] - $arrival < $sram_lead - 3.0 && [string match BUF* [[$driver getMaster] getName]]} {
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect [[$driver findITerm A] getNet]
        incr moved
    }
}
if {$moved > 0} {
    estimate_parasitics -placement
}

# The tree nets stand one buffer level apart, about 10 to 20 ps at FF, so a
# tap's lead lands anywhere from 9 to 36 ps for a target of 25 ps (placed
# estimate, before this trim). A tap whose lead still passes the target by
# more than half a step gets small delay buffers ahead of it. The step is
# measured again after each round. The SRAM pins set the early end of the
# core_clk skew, so every lead held near the target keeps that skew small.
set tap_delay_cell BUFx2_ASAP7_75t_SL
set tap_steps  {}
set tap_delays 0
for {set round 0} {$round < 6} {incr round} {
    # The taps load the tree, so the branch means are taken again each round
    set means_now {}
    dict for {branch figures} [branch_figures min] {
        dict set means_now $branch [lindex $figures 2]
    }
    set added {}
    dict for {sram tap} $sram_tap {
        set branch  [dict get $sram_branch $sram]
        set arrival [get_property [get_pins [pin_name [[$block findInst $sram] findITerm clk]]] arrival_min_rise]
        set excess  [expr {[dict get $means_now $branch] - $arrival - $sram_lead}]
        set step    [expr {[dict exists $tap_steps $sram] ? [dict get $tap_steps $sram] : 10.0}]
        set count   [expr {int(floor(($excess + $step / 2.0) / $step))}]
        puts [format "SRAM tap round %d: %s lead %.1f ps at FF, %d delay buffers" $round $sram \
            [expr {$excess + $sram_lead}] [expr {max(0, $count)}]]
        if {$count <= 0} continue
        set box [$tap getBBox]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $tap_delay_cell -load_pins [get_pins [pin_name [$tap findITerm A]]] \
                -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
                -buffer_name [$tap getName]_delay -net_name [$tap getName]_delayed
        }
        dict set added $sram [list $count $arrival]
        incr tap_delays $count
    }
    if {[dict size $added] == 0} {
        break
    }
    estimate_parasitics -placement
    dict for {sram entry} $added {
        lassign $entry count before
        set after [get_property [get_pins [pin_name [[$block findInst $sram] findITerm clk]]] arrival_min_rise]
        dict set tap_steps $sram [expr {max(4.0, ($after - $before) / $count)}]
    }
}
puts "SRAM tap delay buffers: $tap_delays"

# =============================================================================
# Branch balance
# =============================================================================

# The branches are built apart. Each quicker branch gets delay buffers ahead
# of its root until its registers meet the slowest branch's mean at SS,
# since a buffer there delays the whole branch alike. The buffers are small,
# about 18 ps each at SS. Each round takes a buffer for every full step of
# shortfall and measures the step again. A chain also lightens the trunk, so
# the target is taken afresh in every round.
set delay_buffer BUFx2_ASAP7_75t_SL

proc core_means {} {
    global branch_root
    set means {}
    dict for {branch figures} [branch_figures max] {
        if {[dict exists $branch_root $branch]} {
            dict set means $branch [lindex $figures 2]
        }
    }
    return $means
}

report_tree $out_dir/tree_unbalanced.rpt
set means  [core_means]
set target [tcl::mathfunc::max {*}[dict values $means]]
set steps  [dict map {branch mean} $means {expr {25.0}}]
set delay_buffers 0
for {set round 0} {$round < 8} {incr round} {
    set added {}
    dict for {branch mean} $means {
        set root [dict get $branch_root $branch]
        set root_box [[$root getInst] getBBox]
        set location [list [expr {double([$root_box xMin]) / $dbu - 2.0}] [expr {double([$root_box yMin]) / $dbu}]]
        set count [expr {int(($target - $mean) / [dict get $steps $branch])}]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins [pin_name $root]] -location $location \
                -buffer_name ${branch}_delay -net_name ${branch}_delayed_clock
        }
        if {$count > 0} {
            dict set added $branch $count
            incr delay_buffers $count
        }
    }
    puts [format "balance round %d: target %.1f ps, %d delay buffers" $round $target \
        [tcl::mathop::+ 0 {*}[dict values $added]]]
    if {[dict size $added] == 0} {
        break
    }
    estimate_parasitics -placement
    set previous $means
    set means [core_means]
    set target [tcl::mathfunc::max {*}[dict values $means]]
    dict for {branch count} $added {
        dict set steps $branch [expr {max(8.0, ([dict get $means $branch] - [dict get $previous $branch]) / $count)}]
    }
}

# =============================================================================
# Tree report
# =============================================================================

report_tree $out_dir/tree_built.rpt

# =============================================================================
# Timing repair
# =============================================================================

detailed_placement
estimate_parasitics -placement

# Setup is repaired at SS and hold at FF, with a margin for the difference
# between placed and routed parasitics
set hold_margin 10.0
set added {}

set before [llength [$block getInsts]]
repair_timing -setup -repair_tns 100
dict set added "func setup" [expr {[llength [$block getInsts]] - $before}]

set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
dict set added "func hold" [expr {[llength [$block getInsts]] - $before}]

# The shift clocks time the scan paths. The scan enable is left free, because
# a root gate whose SE is held at 1 passes no clock edge in the timer and its
# branch would go untimed.
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
dict set added "shift hold" [expr {[llength [$block getInsts]] - $before}]

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# =============================================================================
# Reports
# =============================================================================

# Setup at SS and hold at FF for each clock
proc report_slack {file} {
    set report [open $file w]
    puts $report [format "%-10s %10s %12s %8s %10s %12s %8s" clock \
        "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
    foreach clock {core_clk fclk_a fclk_b ctl_clk} {
        set row [list $clock]
        foreach {side scene} {max ss min ff} {
            set worst 0.0
            set total 0.0
            set failing 0
            foreach path [find_timing_paths -path_delay $side -scenes $scene -path_group $clock \
                              -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
                set slack [get_property $path slack]
                set worst [expr {min($worst, $slack)}]
                set total [expr {$total + $slack}]
                incr failing
            }
            if {$failing == 0} {
                set path [lindex [find_timing_paths -path_delay $side -scenes $scene -path_group $clock] 0]
                set worst [expr {$path eq "" ? "INF" : [get_property $path slack]}]
            }
            lappend row $worst $total $failing
        }
        puts $report [format "%-10s %10.1f %12.1f %8d %10.1f %12.1f %8d" {*}$row]
    }
    close $report
    puts [exec cat $file]
}

# Insertion and spread of each clock at its registers: late at SS, early at
# FF. The SRAMs are left out, being tapped early on purpose.
proc report_clocks {file} {
    global branch_of
    set groups {}
    dict for {name branch} $branch_of {
        switch -glob $branch {
            lane_*_capture {
                regexp {lane_(.)_capture} $branch -> lane
                dict lappend groups "fclk_$lane capture" $name
                dict lappend groups fclk_$lane $name
            }
            fclk_* -
            ctl_clk {
                dict lappend groups $branch $name
            }
            default {
                dict lappend groups core_clk $name
            }
        }
    }
    set report [open $file w]
    puts $report [format "%-16s %6s %9s %9s %9s %9s %9s %9s %10s" clock sinks \
        "SS min" "SS max" "SS skew" "FF min" "FF max" "FF skew" "slew SS"]
    foreach group {core_clk fclk_a "fclk_a capture" fclk_b "fclk_b capture" ctl_clk} {
        set slow {}
        set fast {}
        set slew 0.0
        foreach name [dict get $groups $group] {
            set pin [get_pins $name]
            lappend slow [clock_arrival $pin max]
            lappend fast [clock_arrival $pin min]
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        set slow_min [tcl::mathfunc::min {*}$slow]
        set slow_max [tcl::mathfunc::max {*}$slow]
        set fast_min [tcl::mathfunc::min {*}$fast]
        set fast_max [tcl::mathfunc::max {*}$fast]
        puts $report [format "%-16s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %10.1f" $group [llength $slow] \
            $slow_min $slow_max [expr {$slow_max - $slow_min}] \
            $fast_min $fast_max [expr {$fast_max - $fast_min}] $slew]
    }
    close $report
    puts [exec cat $file]
}

report_clocks $out_dir/clocks_shift.rpt
report_slack $out_dir/timing_shift.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical_shift.rpt

# The functional constraints are read again for the final figures, with the
# resets that the shift constraints held released
unset_case_analysis [get_ports {core_rst_n ctl_rst_n lane_a_rst_n lane_b_rst_n}]
read_sdc constraints/func.sdc
estimate_parasitics -placement

report_tree $out_dir/tree.rpt
report_clocks $out_dir/clocks.rpt
report_slack $out_dir/timing.rpt

set summary [open $out_dir/repair.rpt w]
puts $summary [format "%-12s %8s" step "cells added"]
dict for {step count} $added {
    puts $summary [format "%-12s %8d" $step $count]
}
puts $summary [format "%-12s %8d" "tree delay" $delay_buffers]
close $summary
puts [exec cat $out_dir/repair.rpt]

report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
check_setup -verbose > $out_dir/check_setup.rpt
report_design_area

# =============================================================================
# Checkpoint
# =============================================================================

write_db $out_dir/$design.odb
