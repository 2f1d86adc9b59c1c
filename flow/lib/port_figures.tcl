# Port timing figures

# Write the clocks and each data port's timing to a table
# An input gets its required time for setup and for hold, counted from the
# clock edge at the clock port, and an output its latest and earliest
# arrival. A figure is the worst over the port's paths between clocks. A
# port without one gets a dash, such as a reset or scan port, whose paths
# are bounded by a maximum delay alone or held by case analysis.
proc write_port_figures {file} {
    set out [open $file w]
    set clock_ports {}
    foreach clock [all_clocks] {
        set sources [get_property $clock sources]
        foreach source $sources {
            lappend clock_ports [get_full_name $source]
        }
        puts $out [join [list clock [get_name $clock] [get_property $clock period] \
            [get_full_name [lindex $sources 0]]] \t]
    }
    set inputs [lsort [lmap port [all_inputs] {get_full_name $port}]]
    set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]
    foreach name $inputs {
        if {$name in $clock_ports} {
            continue
        }
        set row [list input $name]
        foreach delay {max min} {
            set worst ""
            foreach end [sta::find_timing_paths -from [get_ports $name] -path_delay $delay -group_path_count 1] {
                if {$end in {"" NULL} || [get_property $end startpoint_clock] in {"" NULL}} {
                    continue
                }
                set slack [get_property $end slack]
                if {$worst eq "" || $slack < [lindex $worst 0]} {
                    set arrival [get_property [lindex [get_property $end points] 0] arrival]
                    set required [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
                    set worst [list $slack $required [get_name [get_property $end startpoint_clock]]]
                }
            }
            lappend row [expr {$worst eq "" ? "-" : [lindex $worst 2]}] \
                [expr {$worst eq "" ? "-" : [format %.4f [lindex $worst 1]]}]
        }
        puts $out [join $row \t]
    }
    foreach name $outputs {
        set row [list output $name]
        foreach delay {max min} {
            set worst ""
            foreach end [sta::find_timing_paths -to [get_ports $name] -path_delay $delay -group_path_count 1] {
                if {$end in {"" NULL} || [get_property $end startpoint_clock] in {"" NULL} || [get_property $end endpoint_clock] in {"" NULL}} {
                    continue
                }
                set arrival [get_property [lindex [get_property $end points] end] arrival]
                if {$worst eq "" || ($delay eq "max" ? $arrival > [lindex $worst 0] : $arrival < [lindex $worst 0])} {
                    set worst [list $arrival [get_name [get_property $end startpoint_clock]]]
                }
            }
            lappend row [expr {$worst eq "" ? "-" : [lindex $worst 1]}] \
                [expr {$worst eq "" ? "-" : [format %.4f [lindex $worst 0]]}]
        }
        puts $out [join $row \t]
    }
    close $out
}
