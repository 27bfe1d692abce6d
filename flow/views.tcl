# -----------------------------------------------------------------------------
# views.tcl : LEF abstract and netlists of the routed block
# -----------------------------------------------------------------------------

source flow/settings.tcl

set out_dir $build_dir/views
file mkdir $out_dir

read_db $build_dir/final/$design.odb

# Every layer that holds a shape is blocked over the whole die, so the parent
# meets the block at its pins only
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
puts "wrote $out_dir/$design.lef"

# =============================================================================
# Netlists
# =============================================================================

# Fill and decap cells are both CORE_SPACER in the kit's LEF
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_cells [$master getName]
        }
    }
}
if {$tap_cell ni $physical_cells} {
    error "no CORE_WELLTAP master $tap_cell among the libraries read"
}

write_verilog $out_dir/${design}_physical.v
puts "wrote $out_dir/${design}_physical.v"
write_verilog -remove_cells $physical_cells $out_dir/$design.v
puts "wrote $out_dir/$design.v"
