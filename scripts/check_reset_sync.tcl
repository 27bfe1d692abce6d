# -----------------------------------------------------------------------------
# check_reset_sync.tcl : asynchronous reset stages feed only their synchronizer
# -----------------------------------------------------------------------------

yosys -import
package require json

proc fail {message} {
    puts "FAIL check_reset_sync: $message"
    exit 1
}

if {![info exists ::env(RTL_FILES)] || [llength $::env(RTL_FILES)] == 0} {
    fail "RTL_FILES is not set"
}

# =============================================================================
# Flat RTL netlist
# =============================================================================

set async_types {$adff $adffe $aldff $aldffe $dffsr $dffsre $adlatch $dlatchsr $sr}

set json_handle [file tempfile json_path check_reset_sync.json]
close $json_handle

set status [catch {
    source flow/settings.tcl

    # Kit cells and macros
    foreach lib [concat $liberty_ss $macro_liberty] {
        read_liberty -lib $lib
    }

    # The hierarchy is kept through elaboration so that flatten leaves one
    # scope record per instance, which names the module it came from.
    set hb1_taps [expr {[info exists ::env(HB1_TAPS)] ? $::env(HB1_TAPS) : 15}]
    read_slang --top $design -G HB1_TAPS=$hb1_taps --ignore-assertions --keep-hierarchy {*}$::env(RTL_FILES)
    hierarchy -check -top $design
    yosys proc
    memory
    select -assert-none {*}{t:$mem* t:$meminit*}

    # Storage cells are named after their register before flattening, so each
    # one carries the path of its instance in hdlname.
    yosys rename -wire -suffix _reg {*}{t:$*dff* t:$*dlatch* t:$sr t:$ff}
    flatten
    opt_clean

    # Bitwise cells behind the stages are split into single bits, so that the
    # walk does not carry a reset bit into the other bits of a bus. The cone
    # only limits the split. The walk below covers the whole netlist.
    select -set stages {*}[lmap type $async_types {string cat t: $type}]
    select -set cone @stages %co1 {%co*:-[Q]}
    select -set bitwise {*}{t:$not t:$pos t:$buf t:$and t:$or t:$xor t:$xnor t:$mux t:$bwmux}
    simplemap @cone @bitwise %i
    opt_clean

    write_json $json_path
    set json_handle [open $json_path]
    set netlist_json [json::json2dict [read $json_handle]]
    close $json_handle
} message]
file delete $json_path
if {$status != 0} {
    fail "netlist not built: $message"
}

# =============================================================================
# Connectivity
# =============================================================================

set storage_types {$dff $dffe $sdff $sdffe $sdffce $ff $dlatch}

set blackboxes {}
dict for {module_name module} [dict get $netlist_json modules] {
    if {[dict exists $module attributes blackbox]} {
        lappend blackboxes $module_name
    }
}

set instances {}
set stages {}
dict for {cell_name cell} [dict get $netlist_json modules $design cells] {
    set type [dict get $cell type]
    set attributes [dict get $cell attributes]

    # Instances from scope records
    if {$type eq {$scopeinfo}} {
        if {[dict exists $attributes module] && [regexp {^reset_sync(\$.*)?$} [dict get $attributes module]]} {
            lappend instances [join [dict get $attributes hdlname] .]
        }
        continue
    }

    if {$type in $async_types} {
        set kind($cell_name) async
        lappend stages $cell_name
    } elseif {$type in $storage_types} {
        set kind($cell_name) storage
    } elseif {$type in $blackboxes} {
        set kind($cell_name) blackbox
    } elseif {[regexp {^\$_.*(DFF|DLATCH|SR|FF)} $type] || ![string match {$*} $type]} {
        fail "cell $cell_name has the unexpected type $type"
    } else {
        set kind($cell_name) logic
    }

    # Register name, instance path and source
    if {[dict exists $attributes hdlname]} {
        set path [dict get $attributes hdlname]
        set scope($cell_name) [join [lrange $path 0 end-1] .]
        set register($cell_name) [regsub {_reg$} [join $path .] {}]
    } else {
        set scope($cell_name) {}
        set register($cell_name) [regsub {_reg$} $cell_name {}]
    }
    set location($cell_name) [expr {[dict exists $attributes src] ? [dict get $attributes src] : "no source"}]

    set directions [dict get $cell port_directions]
    dict for {port bits} [dict get $cell connections] {
        if {![dict exists $directions $port]} {
            fail "cell $cell_name ($type) has no direction for pin $port"
        }
        foreach bit $bits {
            if {![string is integer -strict $bit]} {
                continue
            }
            if {[dict get $directions $port] eq "output"} {
                lappend outputs($cell_name) $bit
            } else {
                lappend readers($bit) $cell_name $port
            }
        }
    }
}

# =============================================================================
# Synchronizer instances
# =============================================================================

# One per reset pin at the top, and two in cfg_port and in each cdc_fifo
set expected_instances [expr {[info exists ::env(RESET_SYNC_COUNT)] ? $::env(RESET_SYNC_COUNT) : 10}]

puts ""
puts "reset_sync instances: [llength $instances] (at least $expected_instances expected)"
puts "asynchronous stages:  [llength $stages]"
if {[llength $instances] == 0 || [llength $instances] < $expected_instances} {
    fail "[llength $instances] reset_sync instances found, $expected_instances expected"
}

set problems {}
set members {}
foreach stage $stages {
    if {$scope($stage) ni $instances} {
        lappend problems "$register($stage) has an asynchronous reset outside reset_sync ($location($stage))"
        continue
    }
    dict lappend members $scope($stage) $stage
}
foreach cell_name [array names kind] {
    if {$kind($cell_name) eq "storage" && $scope($cell_name) in $instances && $register($cell_name) eq "$scope($cell_name).reset_register"} {
        dict lappend members $scope($cell_name) $cell_name
    }
}

# Two asynchronous stages and reset_register in each
foreach instance $instances {
    set found [expr {[dict exists $members $instance] ? [dict get $members $instance] : {}}]
    set async_count 0
    foreach cell_name $found {
        if {$kind($cell_name) eq "async"} {
            incr async_count
        }
    }
    set register_count [expr {[llength $found] - $async_count}]
    if {$async_count != 2 || $register_count != 1} {
        fail "$instance holds $async_count asynchronous stages and $register_count reset_register, 2 and 1 expected"
    }
}

# =============================================================================
# Fanout of each asynchronous stage
# =============================================================================

set violations {}
set boxes {}
puts ""
puts [format "%-44s %8s" "asynchronous stage" reached]
foreach instance [lsort $instances] {
    foreach stage [dict get $members $instance] {
        if {$kind($stage) ne "async"} {
            continue
        }

        # Walk through logic up to the next storage
        array unset visited
        set queue [expr {[info exists outputs($stage)] ? $outputs($stage) : {}}]
        foreach bit $queue {
            set visited($bit) 1
        }
        set reached {}
        for {set index 0} {$index < [llength $queue]} {incr index} {
            set bit [lindex $queue $index]
            if {![info exists readers($bit)]} {
                continue
            }
            foreach {cell_name port} $readers($bit) {
                switch $kind($cell_name) {
                    logic {
                        if {![info exists outputs($cell_name)]} {
                            continue
                        }
                        foreach next $outputs($cell_name) {
                            if {![info exists visited($next)]} {
                                set visited($next) 1
                                lappend queue $next
                            }
                        }
                    }
                    blackbox {
                        dict set boxes "$cell_name/$port" $register($stage)
                    }
                    default {
                        if {![dict exists $reached $cell_name] || $port ni [dict get $reached $cell_name]} {
                            dict lappend reached $cell_name $port
                        }
                    }
                }
            }
        }
        puts [format "%-44s %8d" $register($stage) [dict size $reached]]

        # Loads outside the instance
        dict for {cell_name ports} $reached {
            if {$cell_name ni [dict get $members $instance]} {
                lappend violations "$register($stage) -> $register($cell_name) pin [join $ports ,] ($location($cell_name))"
            }
        }
    }
}

# =============================================================================
# Result
# =============================================================================

puts ""
dict for {pin stage} $boxes {
    puts "note: $stage reaches black box pin $pin, not judged"
}
foreach line [concat $problems $violations] {
    puts "VIOLATION $line"
}
set total [expr {[llength $problems] + [llength $violations]}]
puts "violations: $total"
if {$total > 0} {
    puts "FAIL check_reset_sync"
    exit 1
}
puts "PASS check_reset_sync"
