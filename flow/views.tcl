# -----------------------------------------------------------------------------
# views.tcl : LEF abstract of the routed block
# -----------------------------------------------------------------------------

source flow/settings.tcl

set out_dir $build_dir/views
file mkdir $out_dir

read_db $build_dir/final/$design.odb

# Every layer that holds a shape is blocked over the whole die, so the parent
# meets the block at its pins only
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
puts "wrote $out_dir/$design.lef"
