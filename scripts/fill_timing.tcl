# Timing of one corner and mode for the fill estimate

source [file join [file dirname [info script]] .. flow lib port_figures.tcl]
set output $env(OUTPUT)
file mkdir $output

foreach library $env(LIBERTY) {
    read_liberty $library
}
read_verilog $env(NETLIST)
link_design $env(TOP)
read_spef $env(SPEF)
set ::clock_tree_built 1
read_sdc $env(SDC)

# Write the port figures, then each clock's arrival at its sinks
# The port figures keep the block's derates, as the views do. The arrivals
# are taken with the derates set to 1, as the skew table of the integration
# guide gives them.
if {$env(TASK) eq "ports"} {
    write_port_figures $output/ports.tsv
    set_timing_derate -early 1.0 -cell_delay
    set_timing_derate -late 1.0 -cell_delay
    set_timing_derate -early 1.0 -net_delay
    set_timing_derate -late 1.0 -net_delay
    # Find the port registers, the flops that take a data input or drive an output
    set ports {}
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach {side port_list} [list from [all_inputs] to [all_outputs]] {
        foreach port $port_list {
            if {[get_full_name $port] in $clock_ports} {
                continue
            }
            foreach end [find_timing_paths -$side $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
                if {$end in {"" NULL}} {
                    continue
                }
                set pin [get_property $end [expr {$side eq "from" ? "endpoint" : "startpoint"}]]
                set cell [get_cells -quiet -of_objects $pin]
                if {$cell ni {"" NULL}} {
                    dict set ports [get_full_name $cell] 1
                }
            }
        }
    }

    set out [open $output/skew.tsv w]
    foreach clock [all_clocks] {
        set arrivals {flops {} srams {} ports {}}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set cell [$pin instance]
            set group [expr {[get_property $cell ref_name] in $env(MACROS) ? "srams" : "flops"}]
            dict lappend arrivals $group [get_property $pin arrival_max_rise]
            if {$group eq "flops" && [dict exists $ports [get_full_name $cell]]} {
                dict lappend arrivals ports [get_property $pin arrival_max_rise]
            }
        }
        dict for {group values} $arrivals {
            if {[llength $values] == 0} {
                continue
            }
            set values [lsort -real $values]
            puts $out [join [list [get_name $clock] $group [llength $values] [lindex $values 0] [lindex $values end] \
                [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] \t]
        }
    }
    close $out
    puts "fill_timing: done"
    exit
}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "slack: setup %.4f hold %.4f" $setup $hold]
report_checks -path_delay max -sort_by_slack -group_path_count 5 -format end -digits 3 > $output/checks.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -format end -digits 3 >> $output/checks.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 1 -fields {cap slew} -digits 3 >> $output/checks.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 1 -fields {cap slew} -digits 3 >> $output/checks.rpt

# Write the nets of the worst path to each endpoint near the worst slack
# At least the requested count of paths is written, even outside the window.
set out [open $output/paths.tsv w]
foreach {check delay worst window} [list setup max $setup $env(SETUP_WINDOW) hold min $hold $env(HOLD_WINDOW)] {
    set ends [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max [expr {$worst + $window}] -sort_by_slack]
    if {[llength $ends] < $env(PATH_COUNT)} {
        set ends [find_timing_paths -path_delay $delay -group_path_count $env(PATH_COUNT) -endpoint_path_count 1 -sort_by_slack]
    }
    foreach end $ends {
        if {$end in {"" NULL}} {
            continue
        }
        set nets {}
        foreach point [get_property $end points] {
            set net [get_nets -quiet -of_objects [get_property $point pin]]
            if {$net ni {"" NULL} && [get_full_name $net] ni $nets} {
                lappend nets [get_full_name $net]
            }
        }
        puts $out [join [list $check [format %.4f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]] [join $nets " "]] \t]
    }
}
close $out

# Write the slack of every endpoint within four windows of the worst
# The other state's worst paths look their endpoints up here.
set out [open $output/endpoints.tsv w]
foreach {check delay worst window} [list setup max $setup $env(SETUP_WINDOW) hold min $hold $env(HOLD_WINDOW)] {
    foreach end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max [expr {$worst + 4 * $window}]] {
        if {$end ni {"" NULL}} {
            puts $out [join [list $check [get_full_name [get_property $end endpoint]] [format %.4f [get_property $end slack]]] \t]
        }
    }
}
close $out

# Write the nets of the clock network
# Trace from each clock's source through every cell whose input and output
# both carry the clock, so that the tree's buffers, muxes and clock gates are
# passed and the registers end the trace.
set clock_nets {}
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend queue [get_nets [get_full_name $source]]
    }
}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $clock_nets [get_full_name $net]]} {
        continue
    }
    dict set clock_nets [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {![sta::is_clock $pin]} {
            continue
        }
        foreach driver [get_pins -of_objects [$pin instance] -filter "direction == output"] {
            set next [get_nets -quiet -of_objects $driver]
            if {[sta::is_clock $driver] && $next ni {"" NULL}} {
                lappend queue $next
            }
        }
    }
}
set out [open $output/clock_nets.txt w]
puts $out [join [dict keys $clock_nets] \n]
close $out
puts "fill_timing: done"
