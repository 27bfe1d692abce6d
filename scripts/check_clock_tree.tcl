# -----------------------------------------------------------------------------
# check_clock_tree.tcl : clock insertion, skew, lane spread and clock slew
# -----------------------------------------------------------------------------

source scripts/sta_session.tcl

set targets {
    {core_clk insertion} {core_clk skew}
    {fclk_a insertion} {fclk_a spread} {fclk_b insertion} {fclk_b spread}
    {core_clk slew} {fclk_a slew} {fclk_b slew} {ctl_clk slew}
}

# =============================================================================
# Every corner and mode
# =============================================================================

if {![info exists ::env(CHECK_CORNER)]} {
    set sessions {}
    foreach corner $corners {
        foreach mode {func shift} {
            lappend sessions $corner $mode
        }
    }
    lassign [run_sessions [info script] clock_tree $sessions $targets] results failures
    incr failures [print_summary $results $sessions $targets ps]
    puts "session logs: $check_dir/clock_tree_*.log"
    if {$failures > 0} {
        puts "FAIL check_clock_tree: $failures failed"
        exit 1
    }
    puts "PASS check_clock_tree"
    exit 0
}

# =============================================================================
# One session
# =============================================================================

set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)

open_session $corner $mode

# OpenSTA disables the clock gate's unconditional CLK to GCLK arc once a held
# SE makes one of its conditional arcs true, and those pass falling edges only.
# The shift session frees scan_en again, so that the gated registers get their
# rising edge. Off the gates it reaches only scan flop SE pins.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    puts "note:       scan_en is not held in this session, for the clock gate arcs"
}
puts "latency:    late arrival at the sink, derated, less the edge time at the port"
set rows {}

# Clock network from a port: its nets, and each sink pin with the root gate
# above it (free for none)
proc clock_network {port} {
    set block [ord::get_db_block]
    set nets {}
    set sinks {}
    set queue [list [[$block findBTerm $port] getNet] free]
    while {[llength $queue]} {
        set queue [lassign $queue net branch]
        # Dummy loads of the tree builder drive nothing
        if {$net eq "NULL"} continue
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [diode $inst]} continue
            if {[repeater $inst]} {
                lappend queue [output_net $inst] $branch
            } elseif {[$inst findITerm GCLK] ne "NULL"} {
                lappend queue [output_net $inst] [regsub {\.u_cell$} [$inst getName] {}]
            } else {
                set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                if {![get_property $pin is_register_clock]} {
                    error "$port reaches [get_full_name $pin], which is not a register clock pin"
                }
                lappend sinks $iterm $branch
            }
        }
    }
    return [list $nets $sinks]
}

# Late arrival at a sink less the time of its edge at the clock port
proc latency {iterm clock edge} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "[get_full_name $pin] has no $edge arrival of $clock"
    }
    set edge_time [lindex [[get_clocks $clock] waveform] [expr {$edge eq "rise" ? 0 : 1}]]
    return [expr {$arrival - [sta::time_sta_ui $edge_time]}]
}

proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# =============================================================================
# core_clk through the root gates
# =============================================================================

lassign [clock_network core_clk] core_nets core_sinks
set fall_pins [lmap pin [all_registers -fall_clock core_clk -clock_pins] {get_full_name $pin}]

set branches {}
set macro_latencies {}
foreach {iterm branch} $core_sinks {
    set inst [$iterm getInst]
    if {"[get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]" in $fall_pins} {
        error "[$inst getName] samples on the falling edge of core_clk"
    }
    set value [latency $iterm core_clk rise]
    dict lappend branches $branch $value
    if {[[$inst getMaster] isBlock]} {
        lappend macro_latencies $value
    }
}

set gates [lsort [lsearch -all -inline -not [dict keys $branches] free]]
if {[llength $gates] != 8 || [llength [lsearch -all -inline $gates u_gate_*]] != 8} {
    error "core_clk sinks sit behind [llength $gates] clock gates ([join $gates {, }]), the eight root gates expected"
}

puts ""
puts [format "%-22s %6s %10s %10s" "core_clk branch" pins "min (ps)" "max (ps)"]
set all_latencies {}
foreach branch [concat free $gates] {
    set values [dict get $branches $branch]
    lappend all_latencies {*}$values
    puts [format "%-22s %6d %10.1f %10.1f" $branch [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
if {[llength $macro_latencies] != 14} {
    error "[llength $macro_latencies] SRAM clock pins on core_clk, 14 expected"
}
puts [format "%-22s %6d %10.1f %10.1f" "SRAM clock pins" 14 \
    [tcl::mathfunc::min {*}$macro_latencies] [tcl::mathfunc::max {*}$macro_latencies]]
puts [format "%-22s %6d %10.1f %10.1f" all [llength $all_latencies] \
    [tcl::mathfunc::min {*}$all_latencies] [tcl::mathfunc::max {*}$all_latencies]]

# Limits of the specification
set insertion_limit 350.0
set skew_limit      80.0

if {$::clock_tree_built} {
    set insertion [tcl::mathfunc::max {*}$all_latencies]
    set skew      [spread $all_latencies]
    lappend rows {core_clk insertion} [format %.1f $insertion] $insertion_limit \
        [expr {$insertion <= $insertion_limit ? "PASS" : "FAIL"}]
    lappend rows {core_clk skew} [format %.1f $skew] $skew_limit \
        [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
} else {
    lappend rows {core_clk insertion} none $insertion_limit FAIL {core_clk skew} none $skew_limit FAIL
}

# =============================================================================
# Lane capture flops
# =============================================================================

set lane_insertion_limit 150.0
set lane_spread_limit    25.0

set networks [dict create core_clk $core_nets]
foreach lane {a b} {
    lassign [clock_network fclk_$lane] lane_nets lane_sinks
    dict set networks fclk_$lane $lane_nets
    set capture [capture_flops $lane]

    puts ""
    puts [format "%-34s %5s %12s" "fclk_$lane capture flop" edge "latency (ps)"]
    set latencies {}
    set lines {}
    foreach {iterm branch} $lane_sinks {
        set name [[$iterm getInst] getName]
        if {![dict exists $capture $name]} continue
        set edge [dict get $capture $name]
        set value [latency $iterm fclk_$lane $edge]
        lappend latencies $value
        lappend lines [format "%-34s %5s %12.1f" [get_full_name [get_cells $name]] $edge $value]
    }
    puts [join [lsort -dictionary $lines] "\n"]
    if {[llength $latencies] != 14} {
        error "fclk_$lane reaches [llength $latencies] of the 14 capture flops"
    }

    if {$::clock_tree_built} {
        set insertion [tcl::mathfunc::max {*}$latencies]
        set lane_spread [spread $latencies]
        lappend rows "fclk_$lane insertion" [format %.1f $insertion] $lane_insertion_limit \
            [expr {$insertion <= $lane_insertion_limit ? "PASS" : "FAIL"}]
        lappend rows "fclk_$lane spread" [format %.1f $lane_spread] $lane_spread_limit \
            [expr {$lane_spread <= $lane_spread_limit ? "PASS" : "FAIL"}]
    } else {
        lappend rows "fclk_$lane insertion" none $lane_insertion_limit FAIL \
                     "fclk_$lane spread" none $lane_spread_limit FAIL
    }
}
lassign [clock_network ctl_clk] ctl_nets
dict set networks ctl_clk $ctl_nets

if {!$::clock_tree_built} {
    puts ""
    puts "FAIL no clock tree in $database: the latencies above are those of unbuffered"
    puts "clock nets and are not judged"
}

# =============================================================================
# Slew on clock paths
# =============================================================================

puts ""
if {[llength $clock_slew_limits] == 0} {
    puts "clock slew: not applicable, $sdc_dir/$mode.sdc sets no max transition on clock paths"
}
foreach clock {core_clk fclk_a fclk_b ctl_clk} {
    if {![dict exists $clock_slew_limits $clock]} {
        lappend rows "$clock slew" n/a - N/A
        continue
    }
    set limit [dict get $clock_slew_limits $clock]
    set worst 0.0
    set over {}
    foreach net [dict get $networks $clock] {
        foreach iterm [$net getITerms] {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slew [get_property $pin slew_max]
            set worst [expr {max($worst, $slew)}]
            if {$slew > $limit} {
                lappend over [get_full_name $pin] [format %.1f $slew]
            }
        }
    }
    set over [lsort -stride 2 -index 1 -real -decreasing $over]
    foreach {name slew} [lrange $over 0 19] {
        puts "FAIL $clock slew $slew ps at $name (limit $limit ps)"
    }
    puts "$clock: [expr {[llength $over] / 2}] clock tree pins over $limit ps"
    lappend rows "$clock slew" [format %.1f $worst] [format %.1f $limit] \
        [expr {[llength $over] == 0 ? "PASS" : "FAIL"}]
}

puts ""
print_results $corner $mode $rows
set failed [llength [lsearch -all [lmap {target value limit verdict} $rows {set verdict}] FAIL]]
puts [expr {$failed ? "FAIL $corner $mode: $failed targets missed" : "PASS $corner $mode"}]
exit [expr {$failed > 0}]
