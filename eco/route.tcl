# ECO routing stage

source flow/lib/common.tcl
source eco/common.tcl
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $eco_build/eco_place.odb
read_modes {func shift} {slow fast}
set_parasitics_model
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $eco_reports
source flow/lib/reports.tcl

set block [ord::get_db_block]

# Route the opened nets in detail
# The router keeps the sound wires of the other nets and routes only those
# that lost their wires in the edit or that repair added.
detailed_route -output_drc $eco_reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5

# Check antennas, and repair with every placed cell locked
# Diodes are legalized into the gaps, so no placed cell may give way.
set violations [check_antennas -report_file $eco_reports/antenna.rpt]
puts "eco: $violations antenna violations after the first route"
if {$violations > 0} {
    set status {}
    foreach inst [$block getInsts] {
        dict set status [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] ne "FIRM"} {
            $inst setPlacementStatus LOCKED
        }
    }
    repair_antennas -ratio_margin 30
    foreach inst [$block getInsts] {
        if {[dict exists $status [$inst getName]]} {
            $inst setPlacementStatus [dict get $status [$inst getName]]
        }
    }
    detailed_route -output_drc $eco_reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
    set violations [check_antennas -report_file $eco_reports/antenna.rpt]
    puts "eco: $violations antenna violations after repair"
}

# Put the start fillers back wherever no new cell stands
# Each filler keeps its name and place, and only the gaps around new cells
# get new fillers.
source $eco_build/fillers.tcl
set rows {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set db [ord::get_db]
set restored 0
foreach filler $start_fillers {
    lassign $filler name master_name x y orient
    set master [$db findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set clear 1
    if {[dict exists $rows $y]} {
        foreach span [dict get $rows $y] {
            if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
                set clear 0
                break
            }
        }
    }
    if {!$clear} {
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
puts "eco: put back $restored of [llength $start_fillers] start fillers"
filler_placement -prefix ECO_FILLER_ {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement -verbose

# Extract and time
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_stage eco

# Report the new flops' clock arrival against their neighbours'
# The neighbours are the start flops under the same leaf, or under the
# leaves of the same branch for a new leaf buffer. The hold slacks are the
# worst over all scenes into the flop's D pin and out of its Q pin.
source $eco_build/clock_leaves.tcl
set out [open $eco_reports/clock_arrival.tsv w]
puts $out [join {flop gate leaf kind scene arrival_ns neighbours neighbours_mean_ns difference_ns hold_in_ns hold_out_ns} \t]
set new_flops {}
foreach item $eco_clocked {
    lappend new_flops [lindex $item 0]
}
foreach item $eco_clocked {
    lassign $item flop_name gate_name leaf_name buffer_name kind
    set leaf [$block findNet $leaf_name]
    set nets [list $leaf]
    if {$kind eq "new"} {
        set nets [same_signal_nets [input_net [$block findInst $buffer_name]]]
    }
    set neighbours {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SCD] ne "NULL" && [$inst getName] ni $new_flops} {
                lappend neighbours [$inst getName]
            }
        }
    }
    foreach scene {func_slow func_fast} {
        set arrival [clock_arrival [get_pins "$flop_name/CLK"] $scene]
        set values {}
        foreach name $neighbours {
            set value [clock_arrival [get_pins "$name/CLK"] $scene]
            if {$value ne ""} {
                lappend values $value
            }
        }
        set mean "-"
        set difference "-"
        if {[llength $values] && $arrival ne ""} {
            set mean [format %.4f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
            set difference [format %.4f [expr {$arrival - $mean}]]
        }
        set hold [format %.4f [get_property [get_pins "$flop_name/D"] slack_min]]
        set hold_out [format %.4f [get_property [get_pins "$flop_name/Q"] slack_min]]
        if {$arrival ne ""} {
            set arrival [format %.4f $arrival]
        }
        puts $out [join [list $flop_name $gate_name $leaf_name $kind $scene $arrival [llength $values] $mean $difference $hold $hold_out] \t]
    }
}
close $out
puts "eco: clock arrival of [llength $eco_clocked] new flops in $eco_reports/clock_arrival.tsv"
report_clock_skew > $eco_reports/clock_skew.rpt

# Report the port registers' clock arrival against the mean of all clk flops
# A port register is one that a data port reaches through logic alone, or
# that reaches a data port so. Clock, reset and test ports are left out.
proc port_registers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        set port [$bterm getName]
        if {$net eq "NULL" || [regexp {^(clk|ring_clk|rst_n|ring_rst_n|test_mode|scan_)} $port]} {
            continue
        }
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set queue [list $net]
        set seen([$net getId]) 1
        while {[llength $queue]} {
            set queue [lassign $queue current]
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal] == $forward || [supply $iterm]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential] || [$master isBlock]} {
                    if {[$inst findITerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"
                        && [[$iterm getMTerm] getName] ni {CLK SCD SCE RESET_B}} {
                        dict set found [string map {\\ {}} [$inst getName]] $port
                    }
                    continue
                }
                set next [expr {$forward ? [lmap item [$inst getITerms] {expr {[$item isOutputSignal] ? [$item getNet] : [continue]}}]
                                         : [lmap item [$inst getITerms] {expr {[$item isInputSignal] ? [$item getNet] : [continue]}}]}]
                foreach other $next {
                    if {$other ne "NULL" && ![info exists seen([$other getId])]} {
                        set seen([$other getId]) 1
                        lappend queue $other
                    }
                }
            }
        }
    }
    return $found
}
set registers [port_registers]
set out [open $eco_reports/port_skew.tsv w]
puts $out [join {scene port_registers mean_ns worst_register worst_offset_ns} \t]
dict for {scene pins} [::clock_arrival::sinks clk] {
    set mean [::clock_arrival::mean $pins]
    set worst {"" 0.0}
    set count 0
    dict for {pin time} $pins {
        set name [get_full_name [$pin instance]]
        if {[dict exists $registers $name]} {
            incr count
            if {abs($time - $mean) > abs([lindex $worst 1])} {
                set worst [list $name [expr {$time - $mean}]]
            }
        }
    }
    puts $out [join [list $scene $count [format %.4f $mean] {*}[lreplace $worst 1 1 [format %.4f [lindex $worst 1]]]] \t]
    puts [format "eco: port skew at %s: %d port registers, worst %s %.3f ns from the mean" $scene $count {*}$worst]
}
close $out

# Save the routed ECO
write_db $eco_build/eco.odb.tmp
file rename -force $eco_build/eco.odb.tmp $eco_build/eco.odb
write_def $eco_build/eco.def
file copy -force $eco_build/eco.def $eco_build/final.def
write_verilog $eco_build/final.v
puts "stage: saved $eco_build/eco.odb"
