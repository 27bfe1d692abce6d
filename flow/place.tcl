# -----------------------------------------------------------------------------
# place.tcl : global and detailed placement, placed timing
# -----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count

set out_dir $build_dir/place
file mkdir $out_dir

read_views $liberty_ss
read_db $build_dir/pdn/$design.odb
read_sdc constraints/func.sdc
set_dont_use $dont_use

source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# =============================================================================
# Placement
# =============================================================================

global_placement -density $place_density -timing_driven -skip_io

# The legalizer treats a partial blockage as a full one. The pin channels have
# been filled to their density by now, so their blockages are released.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0.0} {
        odb::dbBlockage_destroy $blockage
    }
}

# Case analysis holds scan_en and test_mode constant, and the resizer leaves
# constant nets alone. They are freed here so that the scan enable, which
# reaches every flop, gets its buffer tree. The functional constraints are read
# again before the placed timing.
unset_case_analysis [get_ports {scan_en test_mode}]

# Slew repair alone strings buffers in series along the wide enables and
# selects of the filters, whose loads spread over the engine (28 in series on
# the HB3 delay line enable). A fanout limit in this session makes the resizer
# build trees on those nets first.
set_max_fanout $max_fanout [current_design]

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -repair_tns 100

detailed_placement

# Legalization costs about 15 ps on the worst paths, so timing is repaired
# once more on the legal placement, and the moved cells are legalized again.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# Buffers from repair join the supplies
global_connect

# =============================================================================
# Placed timing at SS
# =============================================================================

read_sdc constraints/func.sdc
estimate_parasitics -placement

set summary [open $out_dir/timing.rpt w]
puts $summary [format "%-10s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" endpoints]
foreach clock {core_clk fclk_a fclk_b ctl_clk} {
    set worst 0.0
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay max -path_group $clock \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
        incr failing
    }
    if {$failing == 0} {
        set worst [get_property [lindex [find_timing_paths -path_delay max -path_group $clock] 0] slack]
    }
    puts $summary [format "%-10s %10.1f %12.1f %10d" $clock $worst $total $failing]
}
close $summary
puts [exec cat $out_dir/timing.rpt]

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $out_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
check_setup -verbose > $out_dir/check_setup.rpt
report_design_area

# =============================================================================
# Checkpoint and picture
# =============================================================================

write_db $out_dir/$design.odb

# The GUI renders off screen, without the supply nets that would hide the cells
set ::env(QT_QPA_PLATFORM) offscreen
gui::show [join [list \
    "gui::fit" \
    "gui::set_display_controls {Nets/Power} visible false" \
    "gui::set_display_controls {Nets/Ground} visible false" \
    "save_image -resolution 0.25 $out_dir/$design.png"] "; "] false
if {![file exists $out_dir/$design.png]} {
    error "no picture written"
}
