# Badlands-CTR clock balance
#
# Brings the core tree's flops to one nominal arrival at the slow corner by
# delay that runs only while its branch is enabled. The clock tree stage
# calls it on estimated parasitics once the trunk stands, and the routing
# stage again on the global routes, where the wires' detours are known.
#   - Groups: within each first-level branch, the flops behind one lower
#     gate form a group, padded by cells right below that gate; the flops
#     that hang on the first-level gate's own tree form a group for each
#     leaf buffer that drives them, padded in front of that buffer.
#   - Branches: each first-level branch's mean is brought to the target by
#     cells right below its gate; the synchronizers above the gates by cells
#     in front of their buffers, to sync_lead ahead of the target, since
#     they launch the reset's recovery paths; the SRAM clock pins go
#     sram_lead ahead of the target, since the SRAMs' read paths into their
#     capture registers bind and their address and data paths have some 5 ns
#     to spare.
# A target is the mean below which target_share of the flops lie, counted
# by groups or branches: raising every group to the latest one would lift
# the whole tree to its one slowest group.
# A round counts the delay of a pad cell as pad_step, or of the coarse cell
# as pad_coarse_step, and rounds to the nearest count, or down for a lead
# (none for the synchronizers while sync_lead is 0).
# A group later than its target by half a pad or more loses pads that an
# earlier round gave it; otherwise cells only go in.

source flow/lib/clock_arrivals.tcl

set pad_cell sg13g2_buf_4
set pad_step 0.12
set pad_coarse_cell sg13g2_dlygate4sd3_1
set pad_coarse_step 0.6
set pad_least 0.05
set sram_lead 0.6
set sync_lead 0.0
set target_share 0.9
set shift_gap_aim 0.045
set shift_gap_limit 0.06
set fast_cell sg13g2_buf_8

namespace eval ::ctree {
    variable touched {}
}

proc ::ctree::center {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc ::ctree::name_of {inst} {
    if {[catch {$inst getName} name]} {
        set name [get_full_name $inst]
    }
    return $name
}

# The mean below which a share of the flops lie: entries {mean count}
proc ::ctree::quantile {entries share} {
    set total 0
    foreach entry $entries {
        incr total [lindex $entry 1]
    }
    set seen 0
    foreach entry [lsort -real -index 0 $entries] {
        incr seen [lindex $entry 1]
        if {$seen >= $share * $total} {
            return [lindex $entry 0]
        }
    }
    return [lindex [lsort -real -index 0 $entries] end 0]
}

# The cells that make up a lag: coarse delay cells while over their delay
# and a margin, then pad cells to the nearest count
proc ::ctree::pad_cells {lag {rounding 0.5}} {
    global pad_cell pad_step pad_coarse_cell pad_coarse_step
    set cells {}
    while {$lag > $pad_coarse_step + 0.3} {
        lappend cells $pad_coarse_cell
        set lag [expr {$lag - $pad_coarse_step}]
    }
    set count [expr {int(floor($lag / $pad_step + $rounding))}]
    for {set k 0} {$k < $count} {incr k} {
        lappend cells $pad_cell
    }
    return $cells
}

# Pad below a gate, after its output
proc ::ctree::pad_below {gate cells} {
    variable touched
    foreach cell $cells {
        lappend touched [[driven_net $gate] getName]
        set pad [insert_buffer -net [[driven_net $gate] getName] -buffer_cell $cell \
            -location [center $gate] -buffer_name clock_pad -net_name clock_pad]
        lappend touched [[driven_net [[ord::get_db_block] findInst [name_of $pad]]] getName]
    }
}

# Pad in front of a buffer's input
proc ::ctree::pad_before {inst cells} {
    variable touched
    set pin [get_pins [$inst getName]/A]
    foreach cell $cells {
        lappend touched [[[$inst findITerm A] getNet] getName]
        set pad [insert_buffer -buffer_cell $cell -load_pins [list $pin] \
            -buffer_name clock_leaf_pad -net_name clock_leaf_pad]
        set inst [[ord::get_db_block] findInst [name_of $pad]]
        lappend touched [[[$inst findITerm A] getNet] getName]
        lappend touched [[driven_net $inst] getName]
        set pin [get_pins [name_of $pad]/A]
    }
}

# Take pads out of a late group
# A group that ends later than its target loses pads that an earlier round
# put below its lower gate or in front of its leaf buffer, up to count; a
# pad's loads go back onto the net in front of it, whose wire is routed
# again.
proc ::ctree::remove_pads {kind name count} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set removed 0
    while {$removed < $count} {
        if {$kind eq "gate"} {
            set loads {}
            foreach iterm [[driven_net $inst] getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend loads [$iterm getInst]
                }
            }
            if {[llength $loads] != 1 || ![string match clock_pad* [[lindex $loads 0] getName]]} {
                break
            }
            set pad [lindex $loads 0]
        } else {
            set driver [[[$inst findITerm A] getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match clock_leaf_pad* [[$driver getInst] getName]]} {
                break
            }
            set pad [$driver getInst]
        }
        set in [[$pad findITerm A] getNet]
        set out [driven_net $pad]
        foreach iterm [$out getITerms] {
            if {![$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $in
            }
        }
        if {[$in getWire] ne "NULL"} {
            odb::dbWire_destroy [$in getWire]
        }
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $out
        incr removed
    }
    return $removed
}

# Take a buffer out, its loads back onto the net in front of it
proc ::ctree::take_out {inst} {
    set in [[$inst findITerm A] getNet]
    set out [driven_net $inst]
    foreach iterm [$out getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $in
        }
    }
    if {[$in getWire] ne "NULL"} {
        odb::dbWire_destroy [$in getWire]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}

# Nominal slow-corner arrivals of the core tree's sinks by group:
# {first kind name} -> {mean count role}, kind gate (pad below name) or
# buffer (pad in front of name), role flops, sync (the synchronizers above
# the gates, first "(ungated)") or sram (an SRAM clock pin, count 0)
proc ::ctree::group_means {scene} {
    set block [ord::get_db_block]
    set groups {}
    set roles {}
    nominal {
        trace clk
        dict for {pin info} $::ctree::kinds {
            lassign $info class depth first last driver
            if {$class ni {gated ungated sram}} {
                continue
            }
            if {$class eq "sram" || $depth >= 2} {
                set key [list $first gate $last]
            } else {
                set master [[[$block findInst $driver] getMaster] getName]
                set kind [expr {[is_gate $master] ? "gate" : "buffer"}]
                set key [list [expr {$first eq "" ? "(ungated)" : $first}] $kind $driver]
            }
            dict set roles $key [expr {$class eq "sram" ? "sram" : ($class eq "ungated" ? "sync" : "flops")}]
            dict lappend groups $key [arrival $pin $scene clk]
        }
    }
    set means {}
    dict for {key times} $groups {
        lassign [stats $times] count low high mean
        set role [dict get $roles $key]
        dict set means $key [list $mean [expr {$role eq "sram" ? 0 : $count}] $role]
    }
    return $means
}

proc ::ctree::pad_group {kind name cells} {
    set inst [[ord::get_db_block] findInst $name]
    if {$kind eq "gate"} {
        pad_below $inst $cells
    } else {
        pad_before $inst $cells
    }
}

# The groups' target: target_share of the flops lie in groups whose mean is
# at most the target. It is taken before the first round and kept, since
# each round lifts early groups and so the share's mean.
# One round over the groups to the target; returns the cells added
proc ::ctree::group_target {scene} {
    global target_share
    set entries {}
    dict for {key entry} [group_means $scene] {
        if {[lindex $entry 2] eq "flops"} {
            lappend entries $entry
        }
    }
    quantile $entries $target_share
}

proc ::ctree::balance_groups {scene target} {
    global pad_least pad_step sync_lead sram_lead
    set means [group_means $scene]
    set removed 0
    set added 0
    set padded 0
    dict for {key entry} $means {
        lassign $key first kind name
        lassign $entry mean count role
        set goal [expr {$target - ($role eq "sram" ? $sram_lead : ($role eq "sync" ? $sync_lead : 0.0))}]
        set lag [expr {$goal - $mean}]
        if {$lag <= -$pad_step / 2.0 && !($kind eq "gate" && $name eq $first)} {
            incr removed [remove_pads $kind $name [expr {int(round(-$lag / $pad_step))}]]
            continue
        }
        if {$lag < $pad_least} {
            continue
        }
        set cells [pad_cells $lag [expr {$role eq "flops" || ($role eq "sync" && $sync_lead <= 0.0) ? 0.5 : 0.0}]]
        if {[llength $cells] == 0} {
            continue
        }
        pad_group $kind $name $cells
        incr added [llength $cells]
        incr padded
    }
    puts [format "clock: groups to %.3f ns, %d groups padded with %d cells, %d pads taken out of late groups" \
        $target $padded $added $removed]
    return [expr {$added + $removed}]
}

# Means of the first-level branches: first -> {mean flops}, the branches of
# SRAM gates as the SRAM pin's arrival less sram_lead
proc ::ctree::branch_means {scene} {
    global sram_lead
    nominal {
        lassign [measure clk clk $scene $::control_ports] table branches srams
    }
    set means {}
    dict for {name row} $branches {
        dict set means $name [list [lindex $row 4] [lindex $row 1]]
    }
    dict for {name row} $srams {
        if {![dict exists $branches $name]} {
            dict set means $name [list [expr {[lindex $row 3] + $sram_lead}] 0]
        }
    }
    return $means
}

# One round across the branches to a target; returns the cells added
proc ::ctree::balance_branches {scene target {remove 0}} {
    global pad_least pad_step sync_lead
    set block [ord::get_db_block]
    set changed 0
    set drivers {}
    trace clk
    dict for {pin info} $::ctree::kinds {
        if {[lindex $info 0] eq "ungated"} {
            dict set drivers [lindex $info 4] 1
        }
    }
    dict for {name entry} [branch_means $scene] {
        set lag [expr {$target - [lindex $entry 0]}]
        set rounding 0.5
        if {$name eq "(ungated)" && $sync_lead > 0.0} {
            set lag [expr {$lag - $sync_lead}]
            set rounding 0.0
        }
        if {$remove && $lag <= -$pad_step / 2.0} {
            set count [expr {int(round(-$lag / $pad_step))}]
            if {$name eq "(ungated)"} {
                foreach driver [dict keys $drivers] {
                    incr changed [remove_pads buffer $driver $count]
                }
            } else {
                incr changed [remove_pads gate $name $count]
            }
            puts [format "clock: %s %.3f ns late, up to %d pads out" $name [expr {-$lag}] $count]
            continue
        }
        if {$lag < $pad_least} {
            continue
        }
        set cells [pad_cells $lag $rounding]
        if {[llength $cells] == 0} {
            continue
        }
        if {$name eq "(ungated)"} {
            # In front of each buffer that drives synchronizers
            foreach driver [dict keys $drivers] {
                pad_before [$block findInst $driver] $cells
            }
        } else {
            pad_below [$block findInst $name] $cells
        }
        incr changed [llength $cells]
        puts [format "clock: %s %.3f ns early, %d cells" $name $lag [llength $cells]]
    }
    return $changed
}

# Speed up a late branch
# A branch later than the target by half a pad or more before any pad goes
# in has no pad to lose, and padding the others up to it would lift the
# whole tree. Every buffer of its tree that drives another buffer or a gate
# takes fast_cell instead, since those buffers drive the long wires.
proc ::ctree::upsize_inner {net} {
    global fast_cell
    set resized 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set gate [expr {[is_gate $master] && [[$iterm getMTerm] getName] eq "CLK"}]
        if {![is_buffer $master] && !$gate} {
            continue
        }
        set below [driven_net $inst]
        set inner 0
        foreach load [$below getITerms] {
            set load_master [[[$load getInst] getMaster] getName]
            if {![$load isOutputSignal] && ([is_buffer $load_master] || [is_gate $load_master])} {
                set inner 1
            }
        }
        if {$inner && [string match sg13g2_buf_* $master] && $master ne $fast_cell} {
            replace_cell [$inst getName] $fast_cell
            incr resized
        }
        incr resized [upsize_inner $below]
    }
    return $resized
}

proc ::ctree::speed_late_branches {scene target refresh} {
    global pad_step fast_cell max_displacement
    set block [ord::get_db_block]
    set resized 0
    dict for {name entry} [branch_means $scene] {
        lassign $entry mean flops
        if {$flops == 0 || $name eq "(ungated)" || $mean - $target < $pad_step / 2.0} {
            continue
        }
        set count [upsize_inner [driven_net [$block findInst $name]]]
        puts [format "clock: %s %.3f ns late, %d buffers of its tree to %s" $name [expr {$mean - $target}] \
            $count $fast_cell]
        incr resized $count
    }
    if {$resized} {
        detailed_placement -max_displacement $max_displacement
        uplevel #0 $refresh
    }
}

# The target of the branch rounds, from the gated branches' means
proc ::ctree::latest_branch {scene} {
    global target_share
    set entries {}
    dict for {name entry} [branch_means $scene] {
        if {[lindex $entry 1] > 0 && $name ne "(ungated)"} {
            lappend entries $entry
        }
    }
    quantile $entries $target_share
}

# Whole balance: with branches, first rounds across the first-level
# branches to the target of their means (the coarse part of the padding),
# then rounds over the groups; each round is followed by legalization and new
# parasitics from refresh
proc ::ctree::balance {scene rounds refresh {branches 1}} {
    global max_displacement
    if {$branches} {
        set target [latest_branch $scene]
        puts [format "clock: branch target %.3f ns" $target]
        speed_late_branches $scene $target $refresh
        for {set round 1} {$round <= $rounds} {incr round} {
            if {[balance_branches $scene $target] == 0} {
                break
            }
            detailed_placement -max_displacement $max_displacement
            uplevel #0 $refresh
        }
    }
    set target [group_target $scene]
    for {set round 1} {$round <= $rounds} {incr round} {
        if {[balance_groups $scene $target] == 0} {
            break
        }
        detailed_placement -max_displacement $max_displacement
        uplevel #0 $refresh
    }
    dict for {name entry} [branch_means $scene] {
        puts [format "clock: branch %s mean %.3f ns" $name [lindex $entry 0]]
    }
}

# Match the two trees in shift mode
# scan_clk reaches both test clock muxes. Delay on the leg into the mux of
# the tree that is ahead acts in shift mode only and leaves the functional
# insertion alone. The match aims within shift_gap_aim and stops with an
# error when the gap stays over shift_gap_limit either way.
proc ::ctree::match_shift {scene refresh} {
    global shift_gap_aim shift_gap_limit max_displacement
    set muxes [list [find_mux clk] [find_mux ring_clk]]
    set count 0
    set gap [nominal {gap $scene}]
    puts [format "clock: ring tree %.3f ns ahead of the core tree in shift mode" $gap]
    while {abs($gap) > $shift_gap_aim && $count < 40} {
        set mux [lindex $muxes [expr {$gap > 0 ? 1 : 0}]]
        set cell [expr {abs($gap) > 0.9 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_1"}]
        insert_buffer -load_pins [list [get_pins [$mux getName]/A1]] -buffer_cell $cell \
            -location [center $mux] -buffer_name scan_clock_delay -net_name scan_clock_delay
        incr count
        uplevel #0 $refresh
        set last $gap
        set gap [nominal {gap $scene}]
        # A step past the other side by more than it was short ends the match
        if {abs($gap) >= abs($last)} {
            break
        }
    }
    detailed_placement -max_displacement $max_displacement
    uplevel #0 $refresh
    set gap [nominal {gap $scene}]
    puts [format "clock: %d delay cells on the scan_clk legs, ring tree %.3f ns ahead in shift mode" $count $gap]
    if {abs($gap) > $shift_gap_limit} {
        error [format "clock: the trees stay %.3f ns apart in shift mode, over %.3f ns" $gap $shift_gap_limit]
    }
}

# Balance once more on the extracted routes
# The routes are extracted as for the slow corner's view. Routing leaves
# some groups up to 0.1 ns off the estimates, either way, so this round
# takes pads out of late branches and groups as well as adding them to
# early ones, toward the mean below which routed_share of the flops lie,
# the branches first and then the groups. Then the shift-mode gap is
# measured on the extracted routes and closed on the scan_clk legs, a cell
# of about leg_step at a time. Only the new cells move
# in legalization (eco_open and eco_close in the flow's common procedures).
set routed_share 0.9
set leg_step 0.09

# The extracted parasitics with the slow corner's capacitance, as the views
# and sign-off scale them (rc_scale in the block's view settings)
proc ::ctree::read_slow_parasitics {rules file} {
    source flow/$::env(BLOCK)/views.tcl
    extract_parasitics -ext_model_file $rules
    write_spef $file
    set in [open $file]
    set text [read $in]
    close $in
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $rc_scale slow] PF" text]} {
        error "clock: no capacitance unit line in the extracted parasitics"
    }
    set out [open $file w]
    puts -nonewline $out $text
    close $out
    read_spef $file
    file delete $file
}

proc ::ctree::routed_balance {rules drc_report} {
    global target_share routed_share leg_step shift_gap_aim shift_gap_limit build
    set spef $build/clock_balance.spef
    read_slow_parasitics $rules $spef
    set share $target_share
    set target_share $routed_share
    set target [group_target func_slow]
    set target_share $share
    # The branches first, below their first-level gates, then the groups
    set locked [::eco_open]
    set added [balance_branches func_slow $target 1]
    ::eco_close $locked $drc_report
    read_slow_parasitics $rules $spef
    set locked [::eco_open]
    incr added [balance_groups func_slow $target]
    ::eco_close $locked $drc_report
    read_slow_parasitics $rules $spef
    set gap [nominal {gap shift_slow}]
    puts [format "clock: %d cells in or out on the extracted routes, ring tree %.3f ns ahead in shift mode" $added $gap]
    # Close the gap a leg cell at a time, measured after each, and take back
    # a cell that leaves the gap wider than it found it
    set count 0
    while {abs($gap) > $shift_gap_aim && $count < 8} {
        set mux [find_mux [expr {$gap > 0 ? "ring_clk" : "clk"}]]
        set locked [::eco_open]
        set cell [insert_buffer -load_pins [list [get_pins [$mux getName]/A1]] -buffer_cell sg13g2_buf_1 \
            -location [center $mux] -buffer_name scan_clock_delay -net_name scan_clock_delay]
        ::eco_close $locked $drc_report
        read_slow_parasitics $rules $spef
        set last $gap
        set gap [nominal {gap shift_slow}]
        incr count
        if {abs($gap) >= abs($last)} {
            set locked [::eco_open]
            take_out [[ord::get_db_block] findInst [name_of $cell]]
            ::eco_close $locked $drc_report
            read_slow_parasitics $rules $spef
            set gap [nominal {gap shift_slow}]
            incr count -1
            break
        }
    }
    puts [format "clock: %d cells on a scan_clk leg, ring tree %.3f ns ahead in shift mode" $count $gap]
    if {abs($gap) > $shift_gap_limit} {
        error [format "clock: the trees stay %.3f ns apart in shift mode on the routes, over %.3f ns" $gap $shift_gap_limit]
    }
}
