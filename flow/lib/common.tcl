# Flow procedures shared by the stages

source flow/$::env(BLOCK)/setup.tcl

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

# Take the SRAM views from the kit
# The flow platform's copy of the 512x64 Liberty gives A_DOUT a capacitance
# limit of 6.4e-14 in a library counted in picofarads, which no load meets;
# the kit's views give 0.064 pF, the end of the delay tables.
proc macro_view {kind name} {
    global kit
    return $kit/sg13g2_sram/$kind/$name
}

proc read_libraries {{corner_names {slow}}} {
    global corners macro_masters tech_lef cell_lef platform corner_libraries
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $macro_masters {
        read_lef [macro_view lef $master.lef]
    }
    foreach name $corner_names {
        lassign [dict get $corners $name] cells macros
        set files [list $platform/lib/$cells.lib]
        foreach master $macro_masters {
            lappend files [macro_view lib ${master}_$macros.lib]
        }
        foreach file $files {
            read_liberty $file
        }
        dict set corner_libraries $name $files
    }
}

proc set_parasitics_model {} {
    global platform
    source $platform/setRC.tcl
}

# Read each mode's constraints
# With more than one corner, every mode gets a scene at every corner, so that
# repairs see hold in shift mode as well as in functional mode.
proc read_modes {{modes {func}} {corner_names {slow}}} {
    global mode_sdc corner_libraries
    if {[llength $modes] == 1 && [llength $corner_names] == 1} {
        read_sdc [dict get $mode_sdc $modes]
        return
    }
    foreach mode $modes {
        read_sdc -mode $mode [dict get $mode_sdc $mode]
    }
    foreach mode $modes {
        foreach name $corner_names {
            define_scene ${mode}_$name -mode $mode -liberty [dict get $corner_libraries $name]
        }
    }
}

proc load_stage {name {corner_names {slow}} {modes {func}}} {
    global build dont_use
    read_libraries $corner_names
    read_db $build/$name.odb
    read_modes $modes $corner_names
    set_parasitics_model
    set_dont_use $dont_use
}

# Buffer each input that meets logic directly
# Sign-off wants a buffer between every port that switches in some mode and
# its logic. buffer_ports leaves out inputs held by case analysis (the scan
# inputs, held low in functional mode), and timing repair can move loads of
# the asynchronous resets in front of their buffers, so every stage that
# repairs calls this after. The clocks meet only their test clock muxes, and
# the test controls switch in no mode. Hold repair turns some port buffers
# into delay cells, which count as buffers here.
proc buffer_direct_inputs {} {
    global scan_enable
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
            continue
        }
        if {[$bterm getName] in [list clk ring_clk test_mode $scan_enable]} {
            continue
        }
        set direct 0
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
                set direct 1
            }
        }
        if {$direct} {
            insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
                -buffer_name port_buffer -net_name port_buffer
            puts "ports: buffered [$bterm getName]"
        }
    }
}

# Repair hold with delay cells
# With buffers free, hold repair strings buffers in pairs where one delay
# cell serves, so the buffers are barred while it runs and allowed again
# after.
proc repair_hold {{margin ""}} {
    global hold_margin hold_setup_margin hold_barred
    if {$margin eq ""} {
        set margin $hold_margin
    }
    set_dont_use $hold_barred
    repair_timing -hold -hold_margin $margin -setup_margin $hold_setup_margin
    unset_dont_use $hold_barred
    merge_hold_pairs
}

# Merge pairs of short delay cells
# Hold repair strings two short delay cells where one long one gives about
# the same delay (sg13g2_dlygate4sd2_1 about 0.30 ns, sg13g2_dlygate4sd3_1
# about 0.58 ns at the slow corner), so each such pair becomes one long cell.
proc merge_hold_pairs {} {
    set block [ord::get_db_block]
    set long [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    set merged 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq "NULL" || [[$inst getMaster] getName] ne "sg13g2_dlygate4sd2_1"} {
            continue
        }
        set out [[$inst findITerm X] getNet]
        if {$out eq "NULL" || [llength [$out getITerms]] != 2 || [llength [$out getBTerms]] != 0} {
            continue
        }
        set next ""
        foreach iterm [$out getITerms] {
            if {![$iterm isOutputSignal]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "" || [[$next getMaster] getName] ne "sg13g2_dlygate4sd2_1"} {
            continue
        }
        set in [[$inst findITerm A] getNet]
        set next_input [$next findITerm A]
        $next_input disconnect
        $next_input connect $in
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        $next swapMaster $long
        # Free a kept cell that an ECO locked, since the longer cell can overlap its neighbour
        if {[$next getPlacementStatus] eq "LOCKED"} {
            $next setPlacementStatus PLACED
        }
        incr merged
    }
    puts "hold: merged $merged pairs of delay cells"

    # A buffer that hold repair puts in front of another of its buffers
    # makes a pair with about one short delay cell's delay, so both become
    # one sg13g2_dlygate4sd2_1
    set short [[ord::get_db] findMaster sg13g2_dlygate4sd2_1]
    set merged 0
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set out [[$inst findITerm X] getNet]
        if {$out eq "NULL" || [llength [$out getITerms]] != 2 || [llength [$out getBTerms]] != 0} {
            continue
        }
        set next ""
        foreach iterm [$out getITerms] {
            if {![$iterm isOutputSignal]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "" || ![string match hold* [$next getName]] || ![string match sg13g2_buf_* [[$next getMaster] getName]]} {
            continue
        }
        set in [[$inst findITerm A] getNet]
        set next_input [$next findITerm A]
        $next_input disconnect
        $next_input connect $in
        if {[$in getWire] ne "NULL"} {
            odb::dbWire_destroy [$in getWire]
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        $next swapMaster $short
        if {[$next getPlacementStatus] eq "LOCKED"} {
            $next setPlacementStatus PLACED
        }
        incr merged
    }
    puts "hold: merged $merged pairs of hold buffers"
}

# Open a routed design for added cells
# Every placed cell is locked, so that legalization moves only the new ones;
# eco_close unlocks them and wires the nets that the new cells cut.
proc eco_open {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked [$inst getName]
        }
    }
    global_route -start_incremental
    return $locked
}

proc eco_close {locked drc_report} {
    global max_displacement
    detailed_placement -max_displacement $max_displacement
    # A locked cell that hold repair merged away is gone by now
    set block [ord::get_db_block]
    foreach name $locked {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer Metal5
}

# Give ports a delay cell as their buffer
# For each port whose name matches a pattern, the buffer or delay cell that
# the port drives (an input) or that drives the port (an output) becomes
# the given cell, unless it is as long already, free to move in the next
# legalization; the nets on both sides lose their wires, so that the router
# wires them again.
proc swap_port_buffers {patterns cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set swapped 0
    foreach bterm [$block getBTerms] {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set matched 1
            }
        }
        set net [$bterm getNet]
        if {!$matched || $net eq "NULL"} {
            continue
        }
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set buffers {}
        foreach iterm [$net getITerms] {
            set kind [[[$iterm getInst] getMaster] getName]
            if {[$iterm isOutputSignal] != $input && [regexp {^sg13g2_(buf|dlygate)} $kind]} {
                lappend buffers [$iterm getInst]
            }
        }
        if {[llength $buffers] != 1} {
            error "ports: [$bterm getName] has [llength $buffers] port buffers, not one"
        }
        set buffer [lindex $buffers 0]
        # A delay cell from hold repair that is as long already stays
        set longer [lrange {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} \
            [lsearch {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} $cell] end]
        if {[[$buffer getMaster] getName] in $longer} {
            continue
        }
        $buffer swapMaster $master
        $buffer setPlacementStatus PLACED
        foreach iterm [$buffer getITerms] {
            set wired [$iterm getNet]
            if {$wired ne "NULL" && [$wired getWire] ne "NULL" && [$wired getSigType] ni {POWER GROUND}} {
                odb::dbWire_destroy [$wired getWire]
            }
        }
        incr swapped
    }
    puts "ports: $swapped port buffers are now $cell"
}

proc save_stage {name {def 0}} {
    global build
    write_db $build/$name.odb.tmp
    file rename -force $build/$name.odb.tmp $build/$name.odb
    if {$def} {
        write_def $build/$name.def
    }
    puts "stage: saved $build/$name.odb"
}
