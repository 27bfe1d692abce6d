# -----------------------------------------------------------------------------
# liberty.tcl : Liberty timing view at one corner and mode
# -----------------------------------------------------------------------------

source flow/settings.tcl

set corner  $::env(VIEW_CORNER)
set mode    [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set sdc_dir $::env(VIEW_SDC_DIR)
set out_dir $build_dir/views
file mkdir $out_dir

if {$mode ni {func shift}} {
    error "VIEW_MODE is $mode, func or shift expected"
}

# The func views carry no mode in their names
set name ${design}_$corner
if {$mode ne "func"} {
    append name _$mode
}

# One corner a session: with several corners loaded, a generated view can
# take another corner's delays
read_views [kit_liberty $corner]
read_db $build_dir/final/$design.odb

# The parasitics come before the constraints, as in sign-off, because
# at_mean_arrival picks each port budget's reference register from the clock
# arrivals at the time the SDC is read
read_spef $build_dir/final/$design.spef

# write_timing_model adds the delay of a port's driving cell to every arc
# that starts at the port, the clock ports' included. The parent supplies the
# drive, so set_driving_cell is skipped while the mode's constraints are read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell

write_timing_model -library_name $name $out_dir/$name.lib
puts "wrote $out_dir/$name.lib"
