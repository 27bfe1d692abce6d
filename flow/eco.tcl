# -----------------------------------------------------------------------------
# eco.tcl : repair round on the routed database
# -----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count

set out_dir $build_dir/eco
file mkdir $out_dir

set hold_margin 5.0
set rcx_rules   $platform/rcx_patterns.rules

# =============================================================================
# Design, corners and routed parasitics
# =============================================================================

suppress_message STA 1212
read_db $build_dir/droute/$design.odb
set block [ord::get_db_block]

define_corners ss ff
foreach corner {ss ff} {
    foreach lib [concat [kit_liberty [string toupper $corner]] $macro_liberty] {
        read_liberty -corner $corner $lib
    }
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_dont_use $dont_use

source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/droute/$design.spef
}

# =============================================================================
# Timing summary
# =============================================================================

# Paths sorted by slack over every group, so that the first is the worst
proc worst_slack_at {delay corner} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack]
    expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}
}

# One line a clock: setup at SS and hold at FF, worst and total slack in ps
proc report_slack {title file} {
    set report [open $file a]
    puts $report "$title"
    puts $report [format "%-10s %10s %12s %8s %10s %12s %8s" clock \
        "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
    foreach clock {core_clk fclk_a fclk_b ctl_clk} {
        set line [list $clock]
        foreach {delay corner} {max ss min ff} {
            set worst ""
            set total 0.0
            set failing 0
            foreach path [find_timing_paths -path_delay $delay -corner $corner -path_group $clock \
                              -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
                set total [expr {$total + $slack}]
                incr failing
            }
            if {$failing == 0} {
                set paths [find_timing_paths -path_delay $delay -corner $corner -path_group $clock]
                set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
            }
            lappend line $worst $total $failing
        }
        puts $report [format "%-10s %10.1f %12.1f %8d %10.1f %12.1f %8d" {*}$line]
    }
    puts $report ""
    close $report
}

set timing_report $out_dir/timing.rpt
file delete $timing_report
report_slack "routed, before the round" $timing_report

set setup_slack [worst_slack_at max ss]
set hold_slack  [worst_slack_at min ff]
puts "before the round: setup $setup_slack ps at SS, hold $hold_slack ps at FF"

# =============================================================================
# Placement before the edits
# =============================================================================

set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set pins_before [dict create]
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins_before [$net getName] [lsort $pins]
}

# =============================================================================
# Repair
# =============================================================================

global_route -start_incremental

# A clock buffer that legalization left far from the pins it drives gives
# them a slow edge: in L2 one read_a leaf buffer stood about 75 um from its
# ten registers, whose clock slew was 78.6 ps at TT against the 60 ps bar
# (run W1). Each clock buffer more than 50 um from the centre of its loads
# moves to that centre, where the legalization below places it, and its nets
# are routed again. Only leaf buffers count, those whose loads are all
# register clock pins: the trunk, branch roots and lane roots stand where the
# clock tree stage put them on purpose.
set clock_reach 50.0
set clock_moved 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {![string match clknet* [$net getName]]} continue
    set xs {}
    set ys {}
    set to_other 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            set to_other 1
        }
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {[llength $xs] == 0 || $to_other} continue
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set box [$inst getBBox]
    set distance [expr {(abs($cx - [$box xMin]) + abs($cy - [$box yMin])) / double([$block getDbUnitsPerMicron])}]
    if {$distance > $clock_reach} {
        $inst setLocation [expr {int($cx)}] [expr {int($cy)}]
        incr clock_moved
        puts [format "clock buffer %s moved %.1f um to the centre of its %d loads" \
            [$inst getName] $distance [llength $xs]]
    }
}
puts "clock buffers moved: $clock_moved"

# Synthesis leaves one tie cell for each level, whose nets reach 105 pins
# across the die with edges of 2.8 ns. Each pin gets a tie cell of its own.
foreach {cell port} [concat $tie_high $tie_low] {
    repair_tie_fanout -separation 0.5 */$cell/$port
}

repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# Shift paths get their hold repair with the shift constraints, scan enable
# left free as in the clock tree stage
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports {core_rst_n ctl_rst_n lane_a_rst_n lane_b_rst_n}]
read_sdc constraints/func.sdc

# Cells that kept their master and place are locked while the new, resized
# and moved ones are legalized, so that no other routed cell moves
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed_before $name]
        && [dict get $placed_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# =============================================================================
# Nets to route again
# =============================================================================

# A net is routed again when one of its pins was added, removed or moved
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne $now} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
}
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins]} {
        dict set touched $name $net
    }
}

set rerouted 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "nets touched by the round: [dict size $touched], wires removed: $rerouted"

global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

# =============================================================================
# Detailed route
# =============================================================================

# The same last iteration as the detailed route stage
set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 30}]
detailed_route \
    -droute_end_iter $end_iteration \
    -output_drc $out_dir/drc.rpt \
    -output_maze $out_dir/maze.log \
    -verbose 1

set violations 0
if {[file exists $out_dir/drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $out_dir/drc.rpt]]]
}
set count_file [open $out_dir/violations.txt w]
puts $count_file $violations
close $count_file
puts "router violations: $violations"

set antenna_nets [check_antennas -report_file $out_dir/antenna.rpt]
puts "antenna violations after the round: $antenna_nets"

write_db $out_dir/$design.odb
write_def $out_dir/$design.def

# =============================================================================
# Timing after the round
# =============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/$design.spef
foreach corner {ss ff} {
    read_spef -corner $corner $out_dir/$design.spef
}

report_slack "routed, after the round" $timing_report
puts [exec cat $timing_report]

report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $out_dir/setup_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $out_dir/hold_paths.rpt
report_design_area
