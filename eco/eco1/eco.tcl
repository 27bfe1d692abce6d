# -----------------------------------------------------------------------------
# eco.tcl : ECO 1 functional patch of the released layout
# -----------------------------------------------------------------------------

source flow/settings.tcl
source eco/eco1/netlist.tcl
set_thread_count $thread_count

set release_db      $::env(RELEASE_DB)
set release_spef    $::env(RELEASE_SPEF)
set release_netlist $::env(RELEASE_NETLIST)
set sdc_dir         $::env(ECO_SDC_DIR)
set out_dir         $build_dir/final
file mkdir $out_dir

set hold_margin 5.0
set rcx_rules   $platform/rcx_patterns.rules
set filler_cells {
    FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# =============================================================================
# Released design
# =============================================================================

suppress_message STA 1212
read_db $release_db
set block [ord::get_db_block]

define_corners ss ff
foreach corner {ss ff} {
    foreach lib [concat [kit_liberty [string toupper $corner]] $macro_liberty] {
        read_liberty -corner $corner $lib
    }
}

set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
set_dont_use $dont_use

source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

foreach corner {ss ff} {
    read_spef -corner $corner $release_spef
}

# One line a clock: setup at SS and hold at FF, worst slack and failing
# endpoints, in ps
proc report_slack {title} {
    puts "$title"
    puts [format "%-10s %10s %8s %10s %8s" clock "setup WNS" failing "hold WNS" failing]
    foreach clock {core_clk fclk_a fclk_b ctl_clk} {
        set line [list $clock]
        foreach {delay corner} {max ss min ff} {
            set paths [find_timing_paths -path_delay $delay -corner $corner -path_group $clock \
                           -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
            set failing [llength $paths]
            if {$failing == 0} {
                set paths [find_timing_paths -path_delay $delay -corner $corner -path_group $clock]
            }
            set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
            foreach path $paths {
                set worst [expr {min($worst, [get_property $path slack])}]
            }
            lappend line $worst $failing
        }
        puts [format "%-10s %10.1f %8d %10.1f %8d" {*}$line]
    }
}

# The shift mode holds scan enable at the flops' and gates' SE pins and
# leaves the port free, so each mode's case analysis is cleared before the
# other mode's constraints are read over it
proc with_shift_constraints {script} {
    global sdc_dir
    unset_case_analysis [get_ports scan_en]
    read_sdc $sdc_dir/shift.sdc
    uplevel 1 $script
    foreach pattern {SDF* ICG*} {
        unset_case_analysis [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ $pattern"] -filter "name == SE"]
    }
    unset_case_analysis [get_ports {core_rst_n ctl_rst_n lane_a_rst_n lane_b_rst_n}]
    read_sdc $sdc_dir/func.sdc
}

report_slack "released, func"
with_shift_constraints {report_slack "released, shift"}

# =============================================================================
# Placement before the patch
# =============================================================================

remove_fillers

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

global_route -start_incremental

# =============================================================================
# Changed registers
# =============================================================================

# The RTL change reaches the next state of the register port's ctl_clk end
# only: the request toggle, the busy flag, the acknowledge, the read data and
# the held request. Sign-off proves the patched database equal to the
# patched RTL and its netlist, which checks that this list is complete.
set changed_registers {
    u_cfg_port.request_toggle_reg
    u_cfg_port.busy_reg
    u_cfg_port.hold_*_reg
    cfg_ack_reg
    cfg_rdata*_reg
}
set expected_registers 76

set output_pins [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT"} {
                dict set output_pins [$master getName] [$mterm getName] 1
            }
        }
    }
}

set released [read_flat_netlist $release_netlist]
set patched  [read_flat_netlist $build_dir/synth/$design.v]
set patched_drivers [netlist_drivers $patched $output_pins]

# A cone patch keeps every register, so both netlists must hold the same ones
set registers {}
dict for {cell master} [dict get $released cells] {
    if {[cone_stop_cell $master]} {
        lappend registers $cell
    }
}
set patched_registers {}
dict for {cell master} [dict get $patched cells] {
    if {[cone_stop_cell $master]} {
        lappend patched_registers $cell
    }
}
if {[lsort $registers] ne [lsort $patched_registers]} {
    error "the patched netlist does not hold the released registers, clock gates and macros"
}

set changed {}
foreach pattern $changed_registers {
    set matches [lsearch -all -inline -glob [lsort $patched_registers] $pattern]
    if {[llength $matches] == 0} {
        error "no register matches $pattern"
    }
    foreach register $matches {
        lappend changed [list $register D]
    }
}
puts "changed registers: [llength $changed] of [llength $registers]"
if {[llength $changed] != $expected_registers} {
    error "[llength $changed] changed registers, $expected_registers expected"
}

# =============================================================================
# Cones copied into the database
# =============================================================================

set gates [dict create]
foreach endpoint $changed {
    set cone [endpoint_cone $patched $patched_drivers $output_pins {*}$endpoint]
    dict for {gate master} [dict get $cone gates] {
        dict set gates $gate $master
    }
}
puts "gates in the changed cones: [dict size $gates]"

set new_insts   [dict create]
set new_nets    [dict create]
set new_ties    [dict create]
set eco_index   0

proc eco_net {} {
    global block eco_index
    set net [odb::dbNet_create $block "eco1_net_[incr eco_index]"]
    $net setSigType SIGNAL
    return $net
}

proc eco_inst {master_name} {
    global block eco_index
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name in the database"
    }
    return [odb::dbInst_create $block $master "eco1_cell_[incr eco_index]"]
}

# The database escapes the brackets of a bit in an instance name
proc database_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "cell $name of the patched netlist is not in the database"
    }
    return $inst
}

# The database net that carries a net of the patched netlist
proc database_net {net} {
    global block patched patched_drivers new_nets new_ties gates
    if {[dict exists $new_nets $net]} {
        return [dict get $new_nets $net]
    }
    if {[dict exists $patched_drivers $net] && [dict exists $gates [lindex [dict get $patched_drivers $net] 0]]} {
        set db_net [eco_net]
        dict set new_nets $net $db_net
        return $db_net
    }
    set leaf [leaf_of $patched $patched_drivers $net]
    switch [lindex $leaf 0] {
        cell {
            lassign $leaf kind cell pin
            set inst [database_inst $cell]
            set db_net [[$inst findITerm $pin] getNet]
            if {$db_net eq "NULL"} {
                error "$cell/$pin drives no net in the database"
            }
        }
        port {
            set bterm [$block findBTerm [lindex $leaf 1]]
            if {$bterm eq "NULL"} {
                error "port [lindex $leaf 1] is not in the database"
            }
            set db_net [$bterm getNet]
            # Loads hang behind the port's input buffer
            foreach iterm [$db_net getITerms] {
                if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    set db_net [[[$iterm getInst] findITerm Y] getNet]
                    break
                }
            }
        }
        constant {
            set level [lindex $leaf 1]
            if {![dict exists $new_ties $level]} {
                set tie [eco_inst [expr {$level ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
                set db_net [eco_net]
                [$tie findITerm [expr {$level ? "H" : "L"}]] connect $db_net
                dict set new_ties $level $db_net
            }
            set db_net [dict get $new_ties $level]
        }
        default {
            error "net $net of the patched netlist cannot be mapped"
        }
    }
    dict set new_nets $net $db_net
    return $db_net
}

dict for {gate master} $gates {
    set inst [eco_inst $master]
    dict set new_insts $gate $inst
    foreach {pin net} [dict get $patched pins $gate] {
        set net [resolve_alias $patched $net]
        if {[dict exists $output_pins $master $pin]} {
            if {[dict exists $patched_drivers $net]} {
                [$inst findITerm $pin] connect [database_net $net]
            }
        } else {
            [$inst findITerm $pin] connect [database_net $net]
        }
    }
}

# Endpoints move to their new cones, and the old nets are kept for the sweep
set old_nets {}
foreach endpoint $changed {
    lassign $endpoint cell pin
    set iterm [[database_inst $cell] findITerm $pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [database_net [endpoint_net $patched $cell $pin]]
    if {$old_net ne "NULL"} {
        lappend old_nets $old_net
    }
}

# =============================================================================
# Dead gates
# =============================================================================

proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed_cells 0
set removed_names {}
set queue {}
foreach net $old_nets {
    lappend queue [$net getName]
}
while {[llength $queue]} {
    set net   [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [has_loads $net]} {
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    foreach inst $drivers {
        set master [[$inst getMaster] getName]
        if {[cone_stop_cell $master] || ![[$inst getMaster] isCore]} {
            continue
        }
        set used 0
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [[$iterm getNet] getName]
                if {[has_loads [$iterm getNet]]} {
                    set used 1
                }
            }
        }
        if {$used} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend queue [[$iterm getNet] getName]
            }
        }
        lappend removed_names [$inst getName]
        odb::dbInst_destroy $inst
        incr removed_cells
        foreach name $outputs {
            set output [$block findNet $name]
            if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
                odb::dbNet_destroy $output
            }
        }
    }
}
puts "cells added: [expr {[dict size $new_insts] + [dict size $new_ties]}], dead cells removed: $removed_cells"

# The frozen comparison lists the removed cells by name
set handle [open $out_dir/removed_cells.txt w]
puts $handle [join [lsort $removed_names] "\n"]
close $handle

# =============================================================================
# Placement of the new cells
# =============================================================================

# Each new cell starts at the centre of the placed cells it connects to, and
# the legalizer below moves it to free sites nearby
set unplaced [dict values $new_insts]
foreach tie [dict keys $new_ties] {
    set net [dict get $new_ties $tie]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend unplaced [$iterm getInst]
        }
    }
}
for {set pass 0} {$pass < 4 && [llength $unplaced]} {incr pass} {
    set waiting {}
    foreach inst $unplaced {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [$neighbour getPlacementStatus] ni {NONE UNPLACED}} {
                    set box [$neighbour getBBox]
                    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
        }
        if {[llength $xs] == 0} {
            lappend waiting $inst
            continue
        }
        $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                          [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {[llength $unplaced]} {
    error "[llength $unplaced] new cells have no placed neighbour"
}
global_connect

# =============================================================================
# Repair
# =============================================================================

repair_design
repair_timing -hold -hold_margin $hold_margin
with_shift_constraints {repair_timing -hold -hold_margin $hold_margin}

# Cells that kept their master and place are locked while the new, resized
# and moved ones are legalized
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
# Nets to route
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
puts "nets touched by the patch: [dict size $touched], wires removed: $rerouted"

global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

# =============================================================================
# Detailed route
# =============================================================================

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
puts "router violations: $violations"
if {$violations > 0} {
    error "the router left $violations violations, see $out_dir/drc.rpt"
}

# =============================================================================
# Filler and final views
# =============================================================================

filler_placement -prefix FILLER_ $filler_cells
check_placement -verbose
global_connect

# extract_parasitics drops the router's patches from the database, so every
# view of the layout is written first
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $out_dir/$design.v

# =============================================================================
# Extraction and routed timing
# =============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/$design.spef
foreach corner {ss ff} {
    read_spef -corner $corner $out_dir/$design.spef
}

report_slack "patched, func"
with_shift_constraints {report_slack "patched, shift"}
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $out_dir/setup_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $out_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_design_area

# =============================================================================
# Picture
# =============================================================================

set ::env(QT_QPA_PLATFORM) offscreen
gui::show [join [list \
    "gui::fit" \
    "gui::set_display_controls {Nets/Power} visible false" \
    "gui::set_display_controls {Nets/Ground} visible false" \
    "gui::set_display_controls {Instances/Physical/*} visible false" \
    "save_image -resolution 0.25 $out_dir/$design.png"] "; "] false
if {![file exists $out_dir/$design.png]} {
    error "no picture written"
}
