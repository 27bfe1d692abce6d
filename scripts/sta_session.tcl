# -----------------------------------------------------------------------------
# sta_session.tcl : one timing session per corner and mode
# -----------------------------------------------------------------------------

source flow/settings.tcl

set database  [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final/$design.odb"}]
set check_dir [file join $build_dir checks]
set sdc_dir   [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "constraints"}]
set corners   {SS TT FF}

# =============================================================================
# Driver
# =============================================================================

# A generated clock's latency mixes corners when several are loaded, so every
# corner and mode is timed in an openroad session of its own. Each session
# prints its results between "results" and "end of results", one target a
# line: name, value, limit and verdict.
proc run_sessions {script name sessions targets} {
    global check_dir database
    file mkdir $check_dir
    set openroad [lindex [auto_execok openroad] 0]
    if {$openroad eq ""} {
        puts "FAIL openroad: not found on the path"
        return [list {} 1]
    }
    if {![file exists $database]} {
        puts "FAIL database: $database is missing"
        return [list {} 1]
    }

    set results {}
    set failures 0
    foreach {corner mode} $sessions {
        set log [file join $check_dir ${name}_${corner}_$mode.log]
        set ::env(CHECK_CORNER) $corner
        set ::env(CHECK_MODE)   $mode
        catch {exec $openroad -no_init -no_splash -exit $script >& $log}
        set handle [open $log]
        set lines [split [read $handle] "\n"]
        close $handle

        set inside 0
        set finished 0
        foreach line $lines {
            if {[regexp {^(clocks|parasitics): +(.*)$} $line -> key text]} {
                puts [format "%-10s %-11s %s" "$corner $mode" $key: $text]
            } elseif {$line eq "results $corner $mode"} {
                set inside 1
            } elseif {$line eq "end of results"} {
                set inside 0
                set finished 1
            } elseif {$inside} {
                if {![regexp {^  (\S.*\S)\s+(-?[0-9]+\.[0-9]+|none|n/a)\s+(-?[0-9]+\.[0-9]+|-)\s+(PASS|FAIL|N/A)$} \
                          $line -> target value limit verdict]} {
                    puts "FAIL $corner $mode: cannot read \"$line\" in $log"
                    incr failures
                    continue
                }
                if {[dict exists $results $target $corner,$mode]} {
                    puts "FAIL $corner $mode: $target reported twice in $log"
                    incr failures
                }
                dict set results $target $corner,$mode [list $value $limit $verdict]
            }
        }
        if {!$finished} {
            puts "FAIL $corner $mode: the session ended without its results, see $log"
            puts [join [lrange [lsearch -all -inline -not -regexp $lines {^\s*$}] end-5 end] "\n"]
            incr failures
        }
        foreach target $targets {
            if {$finished && ![dict exists $results $target $corner,$mode]} {
                puts "FAIL $corner $mode: no result for $target in $log"
                incr failures
            }
        }
    }
    return [list $results $failures]
}

# Summary of every session: one row a target, one column a session
proc print_summary {results sessions targets unit} {
    set header [format "%-28s" target]
    foreach {corner mode} $sessions {
        append header [format " %10s" "$corner $mode"]
    }
    puts "$header [format %10s "limit ($unit)"]"
    set failures 0
    foreach target $targets {
        set row [format "%-28s" $target]
        set limit -
        foreach {corner mode} $sessions {
            if {![dict exists $results $target $corner,$mode]} {
                append row [format " %10s" missing]
                continue
            }
            lassign [dict get $results $target $corner,$mode] value limit verdict
            append row [format " %10s" [expr {$verdict eq "FAIL" ? "$value!" : $value}]]
        }
        puts "$row [format %10s $limit]"
    }
    foreach target $targets {
        set misses {}
        foreach {corner mode} $sessions {
            if {[dict exists $results $target $corner,$mode]} {
                lassign [dict get $results $target $corner,$mode] value limit verdict
                if {$verdict eq "FAIL"} {
                    lappend misses "$corner $mode $value"
                }
            }
        }
        if {[llength $misses] > 0} {
            puts "FAIL $target, limit $limit $unit: [join $misses {, }]"
            incr failures [llength $misses]
        }
    }
    return $failures
}

# =============================================================================
# Session
# =============================================================================

# Single-input, single-output cells: buffers, inverters and delay cells
proc repeater {inst} {
    set inputs 0
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch [$mterm getIoType] {
            INPUT  { incr inputs }
            OUTPUT { incr outputs }
            default { return 0 }
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc diode {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc clock_repeaters {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set count 0
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [repeater $inst]} {
                incr count
                lappend queue [output_net $inst]
            } elseif {[$iterm isInputSignal] && [$inst findITerm GCLK] ne "NULL"} {
                lappend queue [output_net $inst]
            }
        }
    }
    return $count
}

# Reads one corner's views, the database, the mode's constraints and the
# parasitics. CHECK_SPEF names the extracted files, with %s for the corner.
proc open_session {corner mode} {
    global database platform clock_slew_limits sdc_dir
    set_thread_count 2
    suppress_message ODB 227
    suppress_message ODB 394
    read_views [kit_liberty $corner]
    read_db $database

    set buffers {}
    foreach clock {core_clk fclk_a fclk_b ctl_clk} {
        dict set buffers $clock [clock_repeaters $clock]
    }
    set ::clock_tree_built [expr {[tcl::mathop::+ {*}[dict values $buffers]] > 0}]

    # A max transition on clock paths is noted as the SDC sets it, since the
    # timer keeps no list of those limits to read back
    set clock_slew_limits {}
    rename set_max_transition sdc_set_max_transition
    proc set_max_transition {args} {
        if {"-clock_path" in $args} {
            set value [lsearch -inline -regexp $args {^[0-9.]+$}]
            foreach object [lsearch -all -inline -not -regexp $args {^-|^[0-9.]+$}] {
                foreach clock $object {
                    lappend ::clock_slew_limits [get_name $clock] $value
                }
            }
        }
        uplevel 1 [list sdc_set_max_transition {*}$args]
    }
    read_sdc $sdc_dir/$mode.sdc

    if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
        set spef [format $::env(CHECK_SPEF) $corner]
        if {![file exists $spef]} {
            error "parasitics: $spef is missing"
        }
        read_spef $spef
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set annotation [sta::redirect_string_end]
        if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
            error "parasitics: cannot read the annotation report of $spef"
        }

        # The unused upper read bits of the backlog banks drive nets with no
        # load and no wire, so only a driver with a load is a missing parasitic
        set loaded 0
        foreach line [split $annotation "\n"] {
            if {![regexp {^ (\S+)$} $line -> name]} continue
            set pin [sta::find_pin $name]
            set net [expr {$pin eq "NULL" ? {} : [get_nets -quiet -of_objects $pin]}]
            if {$net eq {} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
                || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
                incr loaded
            }
        }
        if {$loaded > 0} {
            error "parasitics: $loaded of $unannotated unannotated drivers in $spef have loads"
        }
        set parasitics "read from $spef, $unannotated drivers not annotated, none with a load"
    } else {
        # Clock nets route on M4 to M7, so their estimate takes M5 in place of
        # the platform's clock wire, which has 2.7 times its resistance
        source $platform/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        set parasitics "estimated from placement, clock wires as M5 (no SPEF given)"
    }

    puts "database:   $database"
    puts "corner:     $corner, mode $mode"
    puts "clocks:     [expr {$::clock_tree_built ? "propagated" : "ideal, no clock tree"}] (tree buffers: $buffers)"
    puts "parasitics: $parasitics"
}

# Capture flops of a lane: the first flops that its data and frame pins reach,
# with the clock edge that each samples on
proc capture_flops {lane} {
    set block [ord::get_db_block]
    set rise_flops [lmap cell [all_registers -rise_clock fclk_$lane -cells] {get_full_name $cell}]
    set fall_flops [lmap cell [all_registers -fall_clock fclk_$lane -cells] {get_full_name $cell}]
    set flops {}
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {![string match lane_${lane}_data* $port] && $port ne "lane_${lane}_frame"} continue
        set edges {}
        set queue [list [$bterm getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            foreach iterm [$net getITerms] {
                # Before the chains are stitched, SI shares the D net
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
                set inst [$iterm getInst]
                if {[diode $inst]} continue
                if {[repeater $inst]} {
                    lappend queue [output_net $inst]
                    continue
                }
                set name [$inst getName]
                set full_name [get_full_name [get_cells $name]]
                if {[[$iterm getMTerm] getName] ne "D" || ![string match u_lane_$lane.* $full_name]} {
                    error "$port reaches $full_name/[[$iterm getMTerm] getName] before a capture flop"
                }
                if {$full_name in $rise_flops} {
                    lappend edges rise
                    lappend flops $name rise
                } elseif {$full_name in $fall_flops} {
                    lappend edges fall
                    lappend flops $name fall
                } else {
                    error "$full_name is not clocked by fclk_$lane"
                }
            }
        }
        if {[lsort $edges] ne {fall rise}} {
            error "$port reaches [llength $edges] capture flops ([join $edges {, }]), one on each edge expected"
        }
    }
    if {[llength $flops] != 28} {
        error "lane $lane: [expr {[llength $flops] / 2}] capture flops found, 14 expected"
    }
    return $flops
}

proc print_results {corner mode rows} {
    puts "results $corner $mode"
    foreach {target value limit verdict} $rows {
        puts [format "  %-26s %10s %10s  %s" $target $value $limit $verdict]
    }
    puts "end of results"
}
