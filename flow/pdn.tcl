# -----------------------------------------------------------------------------
# pdn.tcl : rails, M8/M9 mesh and macro connections
# -----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count

set out_dir $build_dir/pdn
file mkdir $out_dir

read_views $liberty_ss
read_db $build_dir/floorplan/$design.odb

# =============================================================================
# Grid dimensions
# =============================================================================

set rail_width    0.018
set rail_pitch    0.540
set m9_width      1.000
set m9_pitch      7.200

# M8 straps stay narrow, because a rail under an M8 strap gets no via stack up
# to M9. The offset places a strap's centre, so each strap stands half a row
# from the rails on either side: 75 nm from the M8 pads of their stacks. A
# strap centred 0.35 rows above a rail stood 35 nm from the pads, under the
# 40 nm of the deck's M8.S.1 (run D1).
set m8_width      0.080
set m8_pitch      14.580
set m8_offset     [expr {27.5 * $row_height}]

# Default via arrays above M6 break the cut spacing rules, hence the cut pitch
set cut_pitch     {0.114 0.114}

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# The block pins are the M9 straps, where the supply is fed
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -starts_with POWER \
    -spacing [expr {$m8_pitch / 2 - $m8_width}] -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -starts_with POWER \
    -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset [expr {$m9_pitch / 4}]

# A rail stack as wide as its M9 strap walls off M3 under every strap and left
# thousands of M3 shorts in detailed routing, so each stack keeps two columns
# of cuts. Its M5 and M7 pads then also stay under the deck's widest shapes on
# those layers.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $cut_pitch -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch

# =============================================================================
# Macro grid
# =============================================================================

# The macros' M4 supply stripes are joined by stacks to every M9 strap above.
# The grid has no halo because a halo would cover the straps of the abutting
# backlog banks and block their stacks. A stack of nine cut columns has M7
# pads 944 nm wide, over the deck's 640 nm (M7.W.2, run D1), and four columns
# keep them at 374 nm.
define_pdn_grid -name macros -macro -cells $macro_cells -voltage_domains CORE \
    -orient {R0 MX MY R180}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $cut_pitch -max_columns 4

pdngen -failed_via_report $out_dir/failed_vias.rpt

# =============================================================================
# Checkpoint
# =============================================================================

check_power_grid -net VDD
check_power_grid -net VSS
write_db $out_dir/$design.odb
