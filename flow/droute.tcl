# -----------------------------------------------------------------------------
# droute.tcl : detailed route, extraction and routed timing
# -----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count

set out_dir $build_dir/droute
file mkdir $out_dir

set rcx_rules $platform/rcx_patterns.rules

# =============================================================================
# Design and corners
# =============================================================================

suppress_message STA 1212
read_db $build_dir/groute/$design.odb

define_corners ss ff
foreach corner {ss ff} {
    foreach lib [concat [kit_liberty [string toupper $corner]] $macro_liberty] {
        read_liberty -corner $corner $lib
    }
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc

# =============================================================================
# Detailed route
# =============================================================================

# A first pass may stop the router early, to give the later stages and
# sign-off a routed database while the violations are still being worked on
set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 30}]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route \
    -droute_end_iter $end_iteration \
    -output_drc $out_dir/drc.rpt \
    -output_maze $out_dir/maze.log \
    -drc_report_iter_step 5 \
    -verbose 1

# The report lists one "violation type" line a marker
set violations 0
if {[file exists $out_dir/drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $out_dir/drc.rpt]]]
}
set count_file [open $out_dir/violations.txt w]
puts $count_file $violations
close $count_file
puts "router violations: $violations"

set antenna_nets [check_antennas -report_file $out_dir/antenna.rpt]
puts "antenna violations after detailed route: $antenna_nets"

# =============================================================================
# Checkpoint
# =============================================================================

# extract_parasitics drops the router's patches from the database, so the
# checkpoint is written first
write_db $out_dir/$design.odb
write_def $out_dir/$design.def

# =============================================================================
# Extraction
# =============================================================================

# The kit's rules hold one model, so one SPEF serves both corners. The rules
# carry no via resistance, which setRC gives the cut layers.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/$design.spef

# Each corner reads the SPEF itself. Read once, the fast corner's hold is off
# by a few ps against sign-off.
foreach corner {ss ff} {
    read_spef -corner $corner $out_dir/$design.spef
}

# =============================================================================
# Routed timing
# =============================================================================

set report [open $out_dir/timing.rpt w]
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
close $report
puts [exec cat $out_dir/timing.rpt]

report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $out_dir/setup_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $out_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_wire_length -detailed_route -summary
report_design_area
