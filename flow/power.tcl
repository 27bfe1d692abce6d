# -----------------------------------------------------------------------------
# power.tcl : leakage recovery by threshold voltage swap
# -----------------------------------------------------------------------------

# Sourced by final.tcl once both corners carry the ECO parasitics. A swap stays
# within one cell's SL, L and R flavours, which share footprint and pins, so
# no wire changes and the parasitics stay valid.

set power_start  [clock seconds]
set power_block  [ord::get_db_block]
set power_report $out_dir/power.rpt

# The lane clocks share no period with core_clk, and every timing update
# would say so again
suppress_message STA 1010

# =============================================================================
# Margins
# =============================================================================

# Setup at SS keeps 20 ps wherever a swap reaches it, for the extraction that
# sign-off makes of the same wires and the slower edges that a swapped cell
# hands to its loads
set swap_setup_margin 20.0
set swap_hold_margin  5.0

# The kit's max transition is 320 ps. A cell whose loads already see 220 ps
# stays as it is, and a swapped cell whose loads then see more than 320 ps
# goes back.
set max_transition 320.0
set slew_ceiling   220.0

# Cells are taken by their worst setup slack at SS in falling steps, so that
# a path with room gives it first to the cells with the most of it
set slack_steps {300.0 150.0 80.0 50.0 35.0 25.0}

# =============================================================================
# Timer access
# =============================================================================

# The timer's names drop the escapes that the database keeps
proc timer_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc timer_pin {iterm} {
    return [sta::find_pin "[timer_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
}

proc flavour_of {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        return $flavour
    }
    return other
}

# One step slower (SLVT to LVT, LVT to RVT), where the kit has the cell with
# a timing view as well as a LEF macro
set slower_masters {}
proc slower_master {master} {
    global slower_masters
    set name [$master getName]
    if {![dict exists $slower_masters $name]} {
        set target NULL
        if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> stem flavour]} {
            set candidate $stem[dict get {SL L L R} $flavour]
            if {[llength [get_lib_cells -quiet */$candidate]] > 0} {
                set target [[ord::get_db] findMaster $candidate]
            }
        }
        dict set slower_masters $name $target
    }
    return [dict get $slower_masters $name]
}

proc signal_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

# Worst setup slack over the cell's pins
proc cell_slack {inst} {
    set slack 1e30
    foreach iterm [signal_iterms $inst] {
        set pin_slack [get_property [timer_pin $iterm] slack_max]
        if {[string is double -strict $pin_slack]} {
            set slack [expr {min($slack, $pin_slack)}]
        }
    }
    return $slack
}

# Slowest edge that the cell hands to any of its loads
proc cell_slew {inst} {
    set slew 0.0
    foreach iterm [signal_iterms $inst] {
        if {![$iterm isOutputSignal]} continue
        foreach load [[$iterm getNet] getITerms] {
            set slew [expr {max($slew, [get_property [timer_pin $load] slew_max])}]
        }
    }
    return $slew
}

# =============================================================================
# Clock network
# =============================================================================

# Clock cells with the cell above each, and the clock pins that each drives
set clock_parent   {}
set clock_children {}
set clock_domain   {}
set clock_loads    {}
set clock_sinks    {}
set sink_parent    {}
set sram_pins      {}
foreach port {core_clk fclk_a fclk_b ctl_clk} {
    set queue [list [[$power_block findBTerm $port] getNet] ""]
    while {[llength $queue]} {
        set queue [lassign $queue net parent]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output [$inst findITerm GCLK]
            if {$output eq "NULL" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set output [$inst findITerm Y]
            }
            if {$output eq "NULL"} {
                set pin [timer_pin $iterm]
                dict set sink_parent [timer_name $inst] $parent
                dict lappend clock_loads $parent $pin
                dict lappend clock_sinks $port $pin
                if {[[$inst getMaster] isBlock]} {
                    dict set sram_pins $pin 1
                }
                continue
            }
            set name [timer_name $inst]
            dict set clock_parent $name $parent
            dict lappend clock_children $parent $name
            dict set clock_domain $name $port
            lappend queue [$output getNet] $name
        }
    }
}

# Clock cells above an instance, nearest first
proc clock_ancestors {name} {
    global clock_parent sink_parent
    set cells {}
    if {[dict exists $sink_parent $name]} {
        set name [dict get $sink_parent $name]
    } elseif {[dict exists $clock_parent $name]} {
        set name [dict get $clock_parent $name]
    } else {
        return {}
    }
    while {$name ne ""} {
        lappend cells $name
        set name [dict get $clock_parent $name]
    }
    return $cells
}

# =============================================================================
# Check and undo
# =============================================================================

proc endpoint_slacks {delay corner margin} {
    set slacks {}
    foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
        dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $slacks
}

# Cells of a path with their neighbours, and the clock cells above its two
# registers. A side load slows the path through its pin capacitance, and the
# driver of a side input through the output slew, which the timer takes as
# the worst over all inputs.
proc path_cells {path} {
    global power_insts
    set cells {}
    foreach point [get_property $path points] {
        if {![regexp {^(.*)/([^/]+)$} [get_full_name [get_property $point pin]] -> name port]} continue
        dict set cells $name 1
        if {![dict exists $power_insts $name]} continue
        set iterm [[dict get $power_insts $name] findITerm $port]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            foreach load [[$iterm getNet] getITerms] {
                dict set cells [timer_name [$load getInst]] 1
            }
            continue
        }
        foreach side [signal_iterms [$iterm getInst]] {
            if {![$side isInputSignal]} continue
            set driver [[$side getNet] getFirstOutput]
            if {$driver ne "NULL"} {
                dict set cells [timer_name [$driver getInst]] 1
            }
        }
    }
    foreach register [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {[regexp {^(.*)/[^/]+$} [get_full_name $register] -> inst]} {
            foreach cell [clock_ancestors $inst] {
                dict set cells $cell 1
            }
        }
    }
    return [dict keys $cells]
}

# Cells on the worst path to every endpoint under the setup margin at SS or
# the hold margin at FF, where it is also worse than before the first swap.
# The timer frees its paths at the next search, so each is read at once.
proc failing_paths {} {
    global swap_setup_margin swap_hold_margin setup_before hold_before
    set failing {}
    foreach {delay corner margin before} [list max ss $swap_setup_margin $setup_before \
                                              min ff $swap_hold_margin $hold_before] {
        foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max $margin \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set endpoint [get_full_name [get_property $path endpoint]]
            if {[dict exists $before $endpoint]
                && [get_property $path slack] >= [dict get $before $endpoint] - 0.1} continue
            lappend failing [path_cells $path]
        }
    }
    return $failing
}

# Endpoints under a margin that are now worse than before the first swap,
# with the largest loss
proc degraded {delay corner margin before} {
    set count 0
    set loss 0.0
    foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set was [expr {[dict exists $before $endpoint] ? [dict get $before $endpoint] : $margin}]
        if {[get_property $path slack] < $was - 0.1} {
            incr count
            set loss [expr {max($loss, $was - [get_property $path slack])}]
        }
    }
    return [list $count $loss]
}

# Swaps of this round that pass the max transition, or sit on a failing path,
# go back and stay there. A path that keeps failing with none of them on it
# is left to the report.
proc undo_failures {moved} {
    global locked power_insts max_transition
    set undone 0
    dict for {name master} $moved {
        set inst [dict get $power_insts $name]
        if {[cell_slew $inst] > $max_transition} {
            $inst swapMaster $master
            dict set locked $name 1
            incr undone
        }
    }
    set stuck 0
    for {set pass 0} {$pass < 20} {incr pass} {
        set failing [failing_paths]
        set reverted 0
        foreach cells $failing {
            foreach name $cells {
                if {[dict exists $moved $name] && ![dict exists $locked $name]} {
                    [dict get $power_insts $name] swapMaster [dict get $moved $name]
                    dict set locked $name 1
                    incr reverted
                }
            }
        }
        incr undone $reverted
        if {$reverted == 0} {
            set stuck [llength $failing]
            break
        }
    }
    return [list $undone $stuck]
}

# =============================================================================
# Figures
# =============================================================================

proc clock_slacks {} {
    set slacks {}
    foreach clock {core_clk fclk_a fclk_b ctl_clk} {
        foreach {delay corner} {max ss min ff} {
            set paths [find_timing_paths -path_delay $delay -corner $corner -path_group $clock]
            dict set slacks "$clock $delay" [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e30}]
        }
    }
    return $slacks
}

# Latest arrival and spread over each clock's register pins, late at SS. The
# SRAM clock pins are left out, being tapped early on purpose.
proc tree_figures {} {
    global clock_sinks sram_pins
    set figures {}
    dict for {port pins} $clock_sinks {
        set arrivals {}
        foreach pin $pins {
            if {![dict exists $sram_pins $pin]} {
                lappend arrivals [get_property $pin arrival_max_rise]
            }
        }
        set latest [tcl::mathfunc::max {*}$arrivals]
        dict set figures "$port insertion" $latest
        dict set figures "$port skew" [expr {$latest - [tcl::mathfunc::min {*}$arrivals]}]
    }
    return $figures
}

# Standard-cell leakage at SS in mW, from the default state probabilities
proc leakage_ss {} {
    sta::redirect_string_begin
    report_power -corner ss -digits 6
    set text [sta::redirect_string_end]
    if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> total]
        || ![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $text -> macro]} {
        error "no leakage in the power report"
    }
    return [expr {($total - $macro) * 1e3}]
}

# Cells counted as check_vt_mix.tcl counts them, ties included
proc figures {} {
    global power_block clock_parent
    set counts [dict create SL 0 L 0 R 0 "clock SL" 0 "clock L" 0 "clock R" 0]
    foreach inst [$power_block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
        set flavour [flavour_of $master]
        if {$flavour eq "other"} continue
        dict incr counts $flavour
        if {[dict exists $clock_parent [timer_name $inst]]} {
            dict incr counts "clock $flavour"
        }
    }
    set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
    foreach flavour {SL L R} {
        dict set counts "$flavour share" [expr {100.0 * [dict get $counts $flavour] / max($total, 1)}]
    }
    dict set counts leakage [leakage_ss]
    return [dict merge $counts [clock_slacks] [tree_figures]]
}

# =============================================================================
# Setup repair in the same footprint
# =============================================================================

# The ECO round can leave an endpoint short by a fraction of a picosecond
# (L2: -0.0 ps on one core_clk endpoint). The logic cells on the worst path to
# each endpoint under 1 ps of setup slack at SS move one flavour faster (RVT
# to LVT, LVT to SLVT), which keeps every wire. Flops and clock cells stay. A
# round that adds an endpoint under the hold margin at FF goes back whole.
set speed_margin 1.0

proc faster_master {master} {
    if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem flavour]} {
        set candidate $stem[dict get {R L L SL} $flavour]
        if {[llength [get_lib_cells -quiet */$candidate]] > 0} {
            return [[ord::get_db] findMaster $candidate]
        }
    }
    return NULL
}

set speed_insts {}
foreach inst [$power_block getInsts] {
    dict set speed_insts [timer_name $inst] $inst
}
set speed_swapped 0
for {set round 0} {$round < 4} {incr round} {
    # The timer frees its paths at the next search or swap, so the hold count
    # comes first and every path is read before any swap
    set hold_under [dict size [endpoint_slacks min ff $swap_hold_margin]]
    set paths [find_timing_paths -path_delay max -corner ss -slack_max $speed_margin \
                   -group_path_count 1000 -endpoint_path_count 1]
    set path_count [llength $paths]
    if {$path_count == 0} {
        break
    }
    set names {}
    foreach path $paths {
        foreach point [get_property $path points] {
            if {[regexp {^(.*)/[^/]+$} [get_full_name [get_property $point pin]] -> name]} {
                dict set names $name 1
            }
        }
    }
    set moved {}
    foreach name [dict keys $names] {
        if {![dict exists $speed_insts $name] || [dict exists $clock_parent $name]} continue
        set inst [dict get $speed_insts $name]
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} continue
        set target [faster_master [$inst getMaster]]
        if {$target eq "NULL"} continue
        dict set moved $name [$inst getMaster]
        $inst swapMaster $target
    }
    if {[dict size $moved] == 0} {
        break
    }
    if {[dict size [endpoint_slacks min ff $swap_hold_margin]] > $hold_under} {
        dict for {name master} $moved {
            [dict get $speed_insts $name] swapMaster $master
        }
        puts "power: setup repair round $round undone, it added hold misses at FF"
        break
    }
    incr speed_swapped [dict size $moved]
    puts [format "power: setup repair round %d, %d paths under %.1f ps, %d cells one flavour faster" \
        $round $path_count $speed_margin [dict size $moved]]
}

set power_before [figures]
set setup_before [endpoint_slacks max ss $swap_setup_margin]
set hold_before  [endpoint_slacks min ff $swap_hold_margin]
puts "power: [dict size $setup_before] endpoints under $swap_setup_margin ps of setup at SS,\
      [dict size $hold_before] under $swap_hold_margin ps of hold at FF before any swap"

set power_insts {}
foreach inst [$power_block getInsts] {
    dict set power_insts [timer_name $inst] $inst
}
set locked {}
set rounds {}

# =============================================================================
# Clock trees
# =============================================================================

# The tree buffers are SLVT, since LVT made the engine branch too slow. A
# buffer is moved one step slower only where no pin below it then arrives
# later than the latest pin of its clock does now, late at SS and early at
# FF, so the insertion and the skew cannot grow. The lane trees are left
# alone, as their capture flops carry limits of their own, and so are the
# root clock gates and every buffer that clocks SRAMs alone, whose lead holds
# the SRAM inputs.

# Every clock pin below each clock cell
set below {}
foreach name [lreverse [dict keys $clock_parent]] {
    set pins [expr {[dict exists $clock_loads $name] ? [dict get $clock_loads $name] : {}}]
    if {[dict exists $clock_children $name]} {
        foreach child [dict get $clock_children $name] {
            lappend pins {*}[dict get $below $child]
        }
    }
    dict set below $name $pins
}

set late {}
set early {}
set latest {}
foreach domain {core_clk ctl_clk} {
    set pins [dict get $clock_sinks $domain]
    foreach pin $pins {
        dict set late $pin [get_property $pin arrival_max_rise]
        dict set early $pin [get_property $pin arrival_min_rise]
    }
    dict set latest $domain [list [tcl::mathfunc::max {*}[lmap pin $pins {dict get $late $pin}]] \
                                  [tcl::mathfunc::max {*}[lmap pin $pins {dict get $early $pin}]]]
}

# A step slower adds about a fifth of an SLVT buffer's delay and a quarter of
# an LVT buffer's, which these factors cover with room
set step_factor {SL 0.3 L 0.4}

# Buffers with the most room first
set order {}
dict for {name pins} $below {
    set inst [dict get $power_insts $name]
    if {[dict get $clock_domain $name] ni {core_clk ctl_clk} || ![string match BUF* [[$inst getMaster] getName]]
        || [slower_master [$inst getMaster]] eq "NULL"} continue
    if {[llength [lsearch -all -inline -not [lmap pin $pins {dict exists $sram_pins $pin}] 1]] == 0} continue
    if {[cell_slew $inst] > $slew_ceiling} continue
    # A buffer that drives register clock pins keeps its SLVT: the clock slew
    # bar of 60 ps holds at those pins at TT, which this session cannot time,
    # and an LVT leaf buffer of run W0 gave 83.7 ps there
    if {[dict exists $clock_loads $name]} continue
    lappend order [list $name [tcl::mathfunc::max {*}[lmap pin $pins {dict get $late $pin}]]]
}

set clock_moved {}
foreach entry [lsort -real -index 1 $order] {
    set name [lindex $entry 0]
    set inst [dict get $power_insts $name]
    set factor [dict get $step_factor [flavour_of [$inst getMaster]]]
    set input  [timer_pin [$inst findITerm A]]
    set output [timer_pin [$inst findITerm Y]]
    set late_step  [expr {$factor * ([get_property $output arrival_max_rise] - [get_property $input arrival_max_rise])}]
    set early_step [expr {$factor * ([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise])}]
    lassign [dict get $latest [dict get $clock_domain $name]] late_limit early_limit
    set pins [dict get $below $name]
    set fits 1
    foreach pin $pins {
        if {[dict get $late $pin] + $late_step > $late_limit || [dict get $early $pin] + $early_step > $early_limit} {
            set fits 0
            break
        }
    }
    if {!$fits} continue
    foreach pin $pins {
        dict set late $pin [expr {[dict get $late $pin] + $late_step}]
        dict set early $pin [expr {[dict get $early $pin] + $early_step}]
    }
    dict set clock_moved $name [$inst getMaster]
}
dict for {name master} $clock_moved {
    [dict get $power_insts $name] swapMaster [slower_master $master]
}

# The estimate is checked against the timer, and the buffers above a pin that
# now arrives after its clock's latest go back
set tree_undone 0
for {set pass 0} {$pass < 10} {incr pass} {
    set late_sinks {}
    foreach domain {core_clk ctl_clk} {
        lassign [dict get $latest $domain] late_limit early_limit
        foreach pin [dict get $clock_sinks $domain] {
            if {[get_property $pin arrival_max_rise] > $late_limit + 0.5
                || [get_property $pin arrival_min_rise] > $early_limit + 0.5} {
                lappend late_sinks [regsub {/[^/]+$} [get_full_name $pin] {}]
            }
        }
    }
    set reverted 0
    foreach sink $late_sinks {
        foreach name [clock_ancestors $sink] {
            if {[dict exists $clock_moved $name] && ![dict exists $locked $name]} {
                [dict get $power_insts $name] swapMaster [dict get $clock_moved $name]
                dict set locked $name 1
                incr reverted
            }
        }
    }
    incr tree_undone $reverted
    if {$reverted == 0} break
}

lassign [undo_failures $clock_moved] undone stuck
lappend rounds [list "clock tree" [dict size $clock_moved] [expr {$tree_undone + $undone}] $stuck]
puts [format "power: clock tree, %6d swapped, %5d undone, %d paths left failing" \
    [dict size $clock_moved] [expr {$tree_undone + $undone}] $stuck]

# =============================================================================
# Logic and registers
# =============================================================================

# Synchronizer flops keep their LVT, because a slower flop resolves
# metastability more slowly and shortens the crossings' MTBF
set candidates {}
dict for {name inst} $power_insts {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch]
        || [dict exists $clock_parent $name] || [string match {*.sync_first*} $name]
        || [string match {*.sync_second*} $name] || [slower_master [$inst getMaster]] eq "NULL"} continue
    dict set candidates $name $inst
}

foreach step $slack_steps {
    # Measured in one timing state and swapped after, as a swap invalidates it
    set moved {}
    dict for {name inst} $candidates {
        if {[dict exists $locked $name] || [slower_master [$inst getMaster]] eq "NULL"} continue
        if {[cell_slack $inst] >= $step && [cell_slew $inst] <= $slew_ceiling} {
            dict set moved $name [$inst getMaster]
        }
    }
    dict for {name master} $moved {
        [dict get $candidates $name] swapMaster [slower_master $master]
    }
    lassign [undo_failures $moved] undone stuck
    lappend rounds [list "logic $step" [dict size $moved] $undone $stuck]
    puts [format "power: step %5.1f ps, %6d swapped, %5d undone, %d paths left failing" \
        $step [dict size $moved] $undone $stuck]
}

# =============================================================================
# Slew repair in the same footprint
# =============================================================================

# The final extraction left 12 pins at SS over the 320 ps max transition in L2,
# on long context bus nets driven by x1 LVT flops. The driver of each net whose
# loads see more than 300 ps moves one flavour faster, flop or not, which keeps
# every wire. A round that adds an endpoint under the hold margin at FF goes
# back whole.
set slew_limit   300.0
set slew_swapped 0
for {set round 0} {$round < 3} {incr round} {
    set drivers {}
    dict for {name inst} $speed_insts {
        if {[dict exists $clock_parent $name] || [$inst isDoNotTouch]
            || [faster_master [$inst getMaster]] eq "NULL"} continue
        if {[cell_slew $inst] > $slew_limit} {
            dict set drivers $name [$inst getMaster]
        }
    }
    if {[dict size $drivers] == 0} {
        break
    }
    set hold_under [dict size [endpoint_slacks min ff $swap_hold_margin]]
    dict for {name master} $drivers {
        [dict get $speed_insts $name] swapMaster [faster_master $master]
    }
    if {[dict size [endpoint_slacks min ff $swap_hold_margin]] > $hold_under} {
        dict for {name master} $drivers {
            [dict get $speed_insts $name] swapMaster $master
        }
        puts "power: slew repair round $round undone, it added hold misses at FF"
        break
    }
    incr slew_swapped [dict size $drivers]
    puts [format "power: slew repair round %d, %d drivers one flavour faster" $round [dict size $drivers]]
}

# =============================================================================
# Report
# =============================================================================

set power_after [figures]

set report [open $power_report w]
puts $report [format "%-32s %10s %10s" "" before after]
set rows {
    SL                 "SLVT cells"                  %10d
    L                  "LVT cells"                   %10d
    R                  "RVT cells"                   %10d
    "SL share"         "SLVT share (%)"              %10.1f
    "L share"          "LVT share (%)"               %10.1f
    "R share"          "RVT share (%)"               %10.1f
    "clock SL"         "SLVT clock cells"            %10d
    "clock L"          "LVT clock cells"             %10d
    "clock R"          "RVT clock cells"             %10d
    leakage            "leakage at SS (mW)"          %10.4f
}
foreach clock {core_clk fclk_a fclk_b ctl_clk} {
    lappend rows "$clock max" "$clock setup WNS SS (ps)" %10.1f "$clock min" "$clock hold WNS FF (ps)" %10.1f
}
foreach clock {core_clk fclk_a fclk_b ctl_clk} {
    lappend rows "$clock insertion" "$clock insertion SS (ps)" %10.1f "$clock skew" "$clock register skew SS (ps)" %10.1f
}
foreach {key label format} $rows {
    puts $report [format "%-32s $format $format" $label [dict get $power_before $key] [dict get $power_after $key]]
}
puts $report ""
puts $report [format "%-12s %8s %8s %14s" round swapped undone "left failing"]
foreach round $rounds {
    puts $report [format "%-12s %8d %8d %14d" {*}$round]
}
puts $report ""
lassign [degraded max ss $swap_setup_margin $setup_before] count loss
puts $report [format "setup at SS: %d endpoints under %.0f ps and worse than before, by %.1f ps at most" \
    $count $swap_setup_margin $loss]
lassign [degraded min ff $swap_hold_margin $hold_before] count loss
puts $report [format "hold at FF: %d endpoints under %.0f ps and worse than before, by %.1f ps at most" \
    $count $swap_hold_margin $loss]
puts $report "setup repair before the swap: $speed_swapped cells moved one flavour faster"
puts $report "slew repair after the swap: $slew_swapped drivers moved one flavour faster"
puts $report "run time: [expr {[clock seconds] - $power_start}] s"
close $report
puts [exec cat $power_report]

unsuppress_message STA 1010
