# ============================================================================
# clock_report.tcl  Insertion delay and skew of each clock tree
# ============================================================================
#
# Sourced by a stage once its timing is loaded; writes $clock_report_file.

# Latency of a clock pin's rising edge, midway between early and late, or an
# empty string where the clock does not reach the pin on a rising edge
proc pin_latency {pin scene clock} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
    expr {($early + $late) / 2}
}

# Clock pins of registers, latches and macros, by the clock that reaches them
proc clock_sinks {} {
    set sinks  {}
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [get_pins [$inst getName]/$::sram_clock_pin]
        lappend macros [get_full_name $pin]
        foreach clock [get_property $pin clocks] { dict lappend sinks [get_name $clock] [list macro $pin] }
    }
    foreach pin [all_registers -clock_pins] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_full_name $pin] in $macros} continue
        dict lappend sinks [get_name $clocks] [list register $pin]
    }
    return $sinks
}

# Clock pins of the registers behind the ports of each interface
proc register_clock_pins {pins} {
    global register_clock_names
    set clock_pins {}
    foreach pin $pins {
        set name [get_full_name [get_cells -of_objects $pin]]/CLK
        if {[info exists register_clock_names($name)]} {
            dict set clock_pins $name [get_pins $name]
        }
    }
    return [dict values $clock_pins]
}

proc port_register_groups {} {
    global register_clock_names
    array unset register_clock_names
    foreach pin [all_registers -edge_triggered -clock_pins] { set register_clock_names([get_full_name $pin]) 1 }
    set captured {}
    foreach {group ports} {
        ingress        {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}
        egress_ready   {m_axis_tready}
        ring_in        {ring_in_data[*] ring_in_valid}
    } {
        dict set captured $group [register_clock_pins [get_fanout -from [get_ports $ports] -endpoints_only]]
    }
    set launched {}
    foreach {group ports} {
        ingress_ready  {s_axis_tready}
        egress         {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}
        ring_out       {ring_out_data[*] ring_out_valid}
    } {
        dict set launched $group [register_clock_pins [get_fanin -to [get_ports $ports] -startpoints_only]]
    }
    list \
        ingress       core_clk [dict get $captured ingress] \
        ingress_ready core_clk [dict get $launched ingress_ready] \
        egress        core_clk [dict get $launched egress] \
        egress_ready  core_clk [dict get $captured egress_ready] \
        ring_in       ring_clk [dict get $captured ring_in] \
        ring_out      ring_clk [dict get $launched ring_out]
}

proc write_clock_report {file_name scenes} {
    set report [open $file_name w]
    puts $report [format "%-9s %-6s %-9s %6s %9s %9s %9s %9s" \
        clock corner sinks count min_ps mean_ps max_ps skew_ps]
    dict for {clock pins} [clock_sinks] {
        foreach {scene label} $scenes {
            set latencies {register {} macro {}}
            foreach entry $pins {
                lassign $entry kind pin
                set latency [pin_latency $pin $scene $clock]
                if {$latency ne ""} { dict lappend latencies $kind $latency }
            }
            dict for {kind values} $latencies {
                if {![llength $values]} continue
                set low  [tcl::mathfunc::min {*}$values]
                set high [tcl::mathfunc::max {*}$values]
                set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
                dict set means $clock $label $kind $mean
                puts $report [format "%-9s %-6s %-9s %6d %9.1f %9.1f %9.1f %9.1f" \
                    $clock $label $kind [llength $values] $low $mean $high [expr {$high - $low}]]
            }
        }
    }

    # Port registers against the mean of their clock, which is the reference
    # of the port budgets
    puts $report ""
    puts $report [format "%-9s %-6s %-20s %6s %9s %9s %9s" clock corner group count offset_ps min_ps max_ps]
    foreach {group clock pins} [port_register_groups] {
        foreach {scene label} $scenes {
            set offsets {}
            foreach pin $pins {
                set latency [pin_latency $pin $scene $clock]
                if {$latency ne ""} { lappend offsets [expr {$latency - [dict get $means $clock $label register]}] }
            }
            if {![llength $offsets]} { error "clock report: no latency for the $group registers" }
            puts $report [format "%-9s %-6s %-20s %6d %9.1f %9.1f %9.1f" $clock $label $group [llength $offsets] \
                [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] \
                [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
        }
    }

    # The SRAMs are clocked ahead of the registers that write them.
    puts $report ""
    dict for {clock labels} $means {
        dict for {label kinds} $labels {
            if {![dict exists $kinds macro]} continue
            puts $report [format "%-9s %-6s macro_lead_ps %9.1f" $clock $label \
                [expr {[dict get $kinds register] - [dict get $kinds macro]}]]
        }
    }
    close $report
}
