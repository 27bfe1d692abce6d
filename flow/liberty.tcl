# -----------------------------------------------------------------------------
# liberty.tcl : Liberty timing view of the block at one corner
# -----------------------------------------------------------------------------

source flow/settings.tcl

set corner  $::env(VIEW_CORNER)
set out_dir $build_dir/views
file mkdir $out_dir

# One corner a session: with several corners loaded, a generated view can
# take another corner's delays
read_views [kit_liberty $corner]
read_db $build_dir/final/$design.odb

set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $build_dir/final/$design.spef

write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
puts "wrote $out_dir/${design}_$corner.lib"
