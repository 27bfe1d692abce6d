# -----------------------------------------------------------------------------
# check_placed.tcl : placed design gate for continuous integration
# -----------------------------------------------------------------------------

source flow/settings.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place/$design.odb"}]
set mode     [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set sdc_dir  [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "constraints"}]
read_views $liberty_ss
read_db $database
set failures 0

# Constraints match and constrain
# The Makefile fails on any STA warning printed between these two markers,
# because read_sdc only warns when a name matches nothing. The kit's own
# Liberty is read, so a clock gate held open by case analysis leaves its
# registers unclocked here, as it does for an integrator's timer.
puts "mode $mode, $sdc_dir/$mode.sdc"
puts "sdc read begins"
read_sdc $sdc_dir/$mode.sdc
puts "sdc read ends"

set report [file join $build_dir place check_setup_${mode}_ci.rpt]
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
set handle [open $report]
set lines [string trim [read $handle]]
close $handle
if {$lines ne ""} {
    puts "FAIL check_setup: see $report"
    puts [join [lrange [split $lines "\n"] 0 20] "\n"]
    incr failures
} else {
    puts "PASS check_setup: no unconstrained endpoint, unclocked register or loop"
}

# Supplies
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            if {$open_supplies < 10} {
                puts "open supply: [$inst getName]/[[$iterm getMTerm] getName]"
            }
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    puts "FAIL supplies: $open_supplies supply pins on no net"
    incr failures
} else {
    puts "PASS supplies: every supply pin is on a net"
}

# Macros legal
set illegal 0
set die [[ord::get_db_block] getDieArea]
set manufacturing_grid [[ord::get_db_tech] getManufacturingGrid]
set macros [list]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        puts "macro not fixed: [$inst getName] [$inst getPlacementStatus]"
        incr illegal
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts "macro outside the die: [$inst getName]"
        incr illegal
    }
    if {[$box xMin] % $manufacturing_grid != 0 || [$box yMin] % $manufacturing_grid != 0} {
        puts "macro off the manufacturing grid: [$inst getName]"
        incr illegal
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts "macros overlap: [[lindex $macros $i] getName] [[lindex $macros $j] getName]"
            incr illegal
        }
    }
}
if {[llength $macros] != 14} {
    puts "FAIL macros: [llength $macros] found, 14 expected"
    incr failures
} elseif {$illegal > 0} {
    puts "FAIL macros: $illegal faults"
    incr failures
} else {
    puts "PASS macros: 14 fixed, inside the die, on grid, no overlap"
}

if {[catch {check_placement} message]} {
    puts "FAIL placement: $message"
    incr failures
} else {
    puts "PASS placement: legal"
}

if {$failures > 0} {
    puts "check_placed: $failures failed"
    exit 1
}
puts "check_placed: all passed"
