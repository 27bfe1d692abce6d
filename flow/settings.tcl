# -----------------------------------------------------------------------------
# settings.tcl : kit paths and flow settings by stage
# -----------------------------------------------------------------------------

set design        dalkey_ddc
set platform      $::env(FLOW_HOME)/platforms/asap7
set build_dir     [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set thread_count  [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------

# LVT comes first: it gives the flops, ties and clock buffers
set vt_flavours   {L R SL}
set vt_names      {L LVT R RVT SL SLVT}

proc kit_liberty {corner} {
    global platform vt_flavours vt_names
    set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
    set files {}
    foreach flavour $vt_flavours {
        set vt [dict get $vt_names $flavour]
        foreach {group date} $dates {
            lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
        }
        lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

set liberty_ss    [kit_liberty SS]
set flop_liberty  $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

set tech_lef      $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs     {}
foreach flavour $vt_flavours {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# The macros have a typical view only, read at every corner
set macro_cells   {fakeram7_256x32 fakeram_256x64 fakeram7_64x256}
set macro_liberty {}
set macro_lefs    {}
foreach macro $macro_cells {
    lappend macro_liberty $platform/lib/NLDM/$macro.lib
    lappend macro_lefs    $platform/lef/$macro.lef
}

set site          asap7sc7p5t
set tap_cell      TAPCELL_ASAP7_75t_L
set tie_high      {TIEHIx1_ASAP7_75t_L H}
set tie_low       {TIELOx1_ASAP7_75t_L L}
set flop_scan_map {
    DFFHQNx1 SDFHx1  DFFHQNx2 SDFHx2  DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1  DFFLQNx2 SDFLx2  DFFLQNx3 SDFLx3
}

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# DFFHQx4 has no scan twin, so flops must map to DFFHQN
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set abc_period_ps 1000
set abc_driver    BUFx2_ASAP7_75t_L
set abc_load_ff   3.9

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The outline is frozen at RTL freeze. Its derivation from the cell area at
# 52% starting utilization and 1.5:1 stands in the specification.
set core_rows     660
set aspect_ratio  1.5
set row_height    0.270

# Core to die margin, in the aspect ratio so that die and core stay 1.5:1
set margin_x      3.240
set margin_y      2.160

# Region edges of the floorplan table, on the 218 um wide plan
set plan_width    218.0
set plan_edges    {0 15 55 90 125 170 218}

set macro_halo    2.0
set row_min_width 14.0
set pair_channel  5.0
set pin_channel   15.0
set pin_channel_density 50

set pin_layer_hor M4
set pin_layer_ver M5

# -----------------------------------------------------------------------------
# Placement and routing layers
# -----------------------------------------------------------------------------

set signal_layers {M2 M7}
set clock_layers  {M4 M7}
set power_layers  {M8 M9}
set place_density 0.62
set max_fanout    16

# -----------------------------------------------------------------------------
# OpenROAD session
# -----------------------------------------------------------------------------

# Timing group warnings on the kit's output pins are known and harmless
proc read_views {liberty} {
    global tech_lef cell_lefs macro_lefs macro_liberty
    suppress_message STA 1212
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib [concat $liberty $macro_liberty] {
        read_liberty $lib
    }
}
