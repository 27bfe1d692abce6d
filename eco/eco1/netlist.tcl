# -----------------------------------------------------------------------------
# netlist.tcl : flat netlist reader and register fan-in cones
# -----------------------------------------------------------------------------

# Cells at which a cone ends: registers, latches, clock gates and macros
set cone_stop_cells {*DFF* *SDF* DHL* DLL* ICG* fakeram*}

proc cone_stop_cell {master} {
    foreach pattern $::cone_stop_cells {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

# Escaped Verilog names lose the backslash and the closing space
proc netlist_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        set text [string range $text 1 end]
    }
    return $text
}

# Reads a flat netlist written by Yosys (write_verilog -noattr -noexpr).
# The result is a dict: cells (name -> master), pins (name -> list of pin
# net), inputs and outputs (port bit -> 1) and aliases (net -> net from
# assign).
proc read_flat_netlist {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle

    set cells   [dict create]
    set pins    [dict create]
    set inputs  [dict create]
    set outputs [dict create]
    set aliases [dict create]
    set cell    ""
    set connections {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$cell ne ""} {
            if {$line eq ");"} {
                dict set pins $cell $connections
                set cell ""
            } elseif {[regexp {^\.(\w+)\((.*)\),?$} $line -> pin net]} {
                if {[regexp {^\{(.*)\}$} [string trim $net] -> bits]} {
                    # A bus pin is given most significant bit first
                    set bits [regexp -all -inline {\\\S+ |[^\s,]+} $bits]
                    set index [llength $bits]
                    foreach bit $bits {
                        lappend connections "$pin\[[incr index -1]\]" [netlist_name $bit]
                    }
                } else {
                    lappend connections $pin [netlist_name $net]
                }
            } else {
                error "netlist line not read: $line"
            }
        } elseif {[regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);$} $line -> way high low port]} {
            set bits [list $port]
            if {$high ne ""} {
                set bits {}
                for {set bit $low} {$bit <= $high} {incr bit} {
                    lappend bits "$port\[$bit\]"
                }
            }
            foreach bit $bits {
                dict set ${way}s $bit 1
            }
        } elseif {[regexp {^assign\s+(.+?)\s*=\s*(.+?)\s*;$} $line -> target source]} {
            dict set aliases [netlist_name $target] [netlist_name $source]
        } elseif {[regexp {^(\w+)\s+(\S+)\s*\($} $line -> master name]} {
            if {$master ne "module"} {
                set cell [netlist_name $name]
                set connections {}
                dict set cells $cell $master
            }
        }
    }
    return [dict create id $path cells $cells pins $pins inputs $inputs outputs $outputs aliases $aliases]
}

# Output pins come from the masters in the database, so each driver is known
proc netlist_drivers {netlist output_pins} {
    set drivers [dict create]
    dict for {cell connections} [dict get $netlist pins] {
        set master [dict get $netlist cells $cell]
        foreach {pin net} $connections {
            if {[dict exists $output_pins $master $pin]} {
                dict set drivers $net [list $cell $pin]
            }
        }
    }
    return $drivers
}

proc resolve_alias {netlist net} {
    set seen 0
    while {[dict exists $netlist aliases $net]} {
        set net [dict get $netlist aliases $net]
        if {[incr seen] > 100} {
            error "assign loop at $net"
        }
    }
    return $net
}

# The gates between an endpoint (an input pin of a register, clock gate or
# macro, or an output port) and the registers, ports and ties that feed it.
# Leaves are given as "cell CELL PIN", "port NAME" or "constant 0|1".
proc endpoint_net {netlist cell pin} {
    if {$cell eq ""} {
        return [resolve_alias $netlist $pin]
    }
    foreach {name net} [dict get $netlist pins $cell] {
        if {$name eq $pin} {
            return [resolve_alias $netlist $net]
        }
    }
    error "endpoint $cell/$pin is not connected"
}

proc leaf_of {netlist drivers net} {
    if {$net in {1'b0 1'h0}} {
        return [list constant 0]
    }
    if {$net in {1'b1 1'h1}} {
        return [list constant 1]
    }
    if {![dict exists $drivers $net]} {
        if {[dict exists $netlist inputs $net]} {
            return [list port $net]
        }
        error "net $net has no driver"
    }
    lassign [dict get $drivers $net] cell pin
    set master [dict get $netlist cells $cell]
    if {[cone_stop_cell $master]} {
        return [list cell $cell $pin]
    }
    if {[string match TIEHI* $master]} {
        return [list constant 1]
    }
    if {[string match TIELO* $master]} {
        return [list constant 0]
    }
    return {}
}

proc endpoint_cone {netlist drivers output_pins cell pin} {
    set end_net [endpoint_net $netlist $cell $pin]
    set gates  [dict create]
    set leaves [dict create]
    set queue  [list $end_net]
    set seen   [dict create $end_net 1]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set leaf  [leaf_of $netlist $drivers $net]
        if {[llength $leaf]} {
            dict set leaves $net $leaf
            continue
        }
        set gate [lindex [dict get $drivers $net] 0]
        set gate_master [dict get $netlist cells $gate]
        dict set gates $gate $gate_master
        foreach {input_pin input_net} [dict get $netlist pins $gate] {
            if {[dict exists $output_pins $gate_master $input_pin]} {
                continue
            }
            set input_net [resolve_alias $netlist $input_net]
            if {![dict exists $seen $input_net]} {
                dict set seen $input_net 1
                lappend queue $input_net
            }
        }
    }
    return [dict create net $end_net gates $gates leaves $leaves]
}
