# ============================================================================
# port_budgets.tcl  Port budgets bound per corner, as sign-off times them
# ============================================================================

# The functional SDC gives each port budget a reference pin, the register
# nearest the mean clock arrival. In a session with both corners that pin is
# the nearest at both at once, and the router's timer takes an output's
# reference arrival from the capture side (early for setup, late for hold)
# with a reconvergence credit, where sign-off takes it from the data side
# without one. Each budget is bound again here: setup to the register nearest
# the mean at the setup corner, hold to the one nearest the mean at the hold
# corner, and outputs as fixed values that hold that register's arrival.

# Early and late arrival of a clock's rising edge at a pin, at one corner
proc clock_pin_arrival {clock pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set head "([get_name [get_clocks $clock]] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "port_budgets: no arrival of $clock at [get_full_name $pin] at $corner"
    }
    return [list $early $late]
}

# The register clock pin nearest the mean arrival of a clock at one corner
proc nearest_register {clock corner} {
    set sinks [::clock_arrival::sinks $clock]
    if {![dict exists $sinks $corner]} { error "port_budgets: $clock reaches no register at $corner" }
    set times [dict get $sinks $corner]
    set mean [::clock_arrival::mean $times]
    set ranked [lmap {pin time} $times { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin }]
    return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

proc bind_port_budgets {setup_corner hold_corner} {
    set file [file join [pwd] port_budgets_[pid].sdc]
    write_sdc -digits 6 $file
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    file delete $file

    set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{[^\}]+\}\] \[get_ports \{([^\}]+)\}\]$}
    set budgets {}
    foreach line $lines {
        if {![string match "set_*_delay*-reference_pin*" $line]} continue
        if {![regexp $pattern $line -> direction value clock side port]} { error "port_budgets: cannot read '$line'" }
        dict lappend budgets [list $direction $value $clock $side] $port
    }
    if {![dict size $budgets]} { error "port_budgets: no budget with a reference pin" }

    set bound {}
    dict for {key ports} $budgets {
        lassign $key direction value clock side
        set corner [expr {$side eq "max" ? $setup_corner : $hold_corner}]
        if {![dict exists $bound $clock $corner]} {
            set pin [nearest_register $clock $corner]
            dict set bound $clock $corner [list $pin {*}[clock_pin_arrival $clock $pin $corner]]
            puts [format "port_budgets: %s at %s against %s, arrival %.1f to %.1f" \
                $clock $corner [get_full_name $pin] {*}[lrange [dict get $bound $clock $corner] 1 2]]
        }
        lassign [dict get $bound $clock $corner] pin early late
        if {$direction eq "input"} {
            set_input_delay $value -clock $clock -$side -reference_pin $pin [get_ports $ports]
        } else {
            set arrival [expr {$side eq "max" ? $late : $early}]
            set_output_delay [expr {$value - $arrival}] -clock $clock -$side -network_latency_included [get_ports $ports]
        }
    }
}
