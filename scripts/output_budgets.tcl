# Output budgets as sign-off reads them

# Sign-off's timer counts an output budget from the reference register's arrival on the data's own side, the late
# one for setup and the early one for hold, with no reconvergence credit. This timer takes the capturing side, and
# read outputs up to 67 ps worse than sign-off on the same wires. Budgets with a reference pin are therefore held
# back while the constraints are read, and set once the wires are in, offset by that register's arrival.
namespace eval ::output_budgets {
    variable held {}
}

# Hold back the budgets that count from a reference pin
proc hold_output_budgets {} {
    if {[info commands ::output_budgets::set_output_delay] ne ""} {
        error "output budgets: already held back"
    }
    rename ::set_output_delay ::output_budgets::set_output_delay
    proc ::set_output_delay {args} {
        if {[lsearch -exact $args -reference_pin] < 0} {
            return [uplevel 1 [list ::output_budgets::set_output_delay {*}$args]]
        }
        lappend ::output_budgets::held $args
        return
    }
}

# Read a register's early and late arrival of a clock's rising edge
proc ::output_budgets::arrival {pin clock} {
    if {[llength [sta::scenes]] != 1} {
        error "output budgets: the session times [llength [sta::scenes]] scenes, and a budget takes one arrival"
    }
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "output budgets: no arrival of $clock at [get_full_name $pin]"
    }
    list $early $late
}

# Set the held budgets against the reference register's arrival
# Returns a line for each constraint set, with its reference register and that register's arrivals.
proc set_output_budgets {} {
    rename ::set_output_delay {}
    rename ::output_budgets::set_output_delay ::set_output_delay
    set report {}
    foreach call $::output_budgets::held {
        unset -nocomplain keys flags
        set args $call
        sta::parse_key_args set_output_delay args keys {-clock -reference_pin} \
            flags {-rise -fall -max -min -clock_fall -source_latency_included -network_latency_included -add_delay}
        lassign $args delay ports
        lassign [::output_budgets::arrival $keys(-reference_pin) $keys(-clock)] early late
        set edges {}
        foreach flag {-rise -fall -clock_fall -add_delay} {
            if {[info exists flags($flag)]} {
                lappend edges $flag
            }
        }
        set sides [expr {[info exists flags(-max)] ? {max} : [info exists flags(-min)] ? {min} : {max min}}]
        foreach side $sides {
            set offset [expr {$side eq "max" ? $late : $early}]
            set_output_delay -clock $keys(-clock) -$side {*}$edges [expr {$delay - $offset}] $ports
        }
        lappend report [format "%s %s on %d ports from %s (%.1f / %.1f ps)" [join $sides /] $delay [llength $ports] \
            [get_full_name $keys(-reference_pin)] $early $late]
    }
    set ::output_budgets::held {}
    return $report
}
