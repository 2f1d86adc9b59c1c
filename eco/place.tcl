# ECO edit and placement stage

source flow/lib/common.tcl
source eco/common.tcl
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $build/finish.odb
read_modes {func shift} {slow fast}
set_parasitics_model
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $eco_reports
source flow/lib/reports.tcl
source $eco_build/change_list.tcl
set eco_net_map {}
source $eco_build/net_map.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Keep the start state of every cell
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# Record the chains before the edit
set domains [chain_domains $build/place.log]
set chains_before [lmap flops [trace_chains $scan_chains] {lmap flop $flops {$flop getName}}]
set index 0
foreach flops $chains_before {
    puts [format "eco: chain %d on %s, %d flops before the edit" $index [dict get $domains $index] [llength $flops]]
    incr index
}

# Take the filler cells out, keeping each one's place
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers
puts "eco: took out [llength $fillers] filler cells"
global_route -start_incremental

# Keep each net's pins, so that only nets whose pins change lose their wires
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}
set start_pins {}
foreach net [$block getNets] {
    dict set start_pins [$net getName] [net_pins $net]
}

set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] 1
    }
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name in the database"
    }
    return $net
}

# Find the net that carries an existing signal of the synthesized netlist
# Repair renamed some nets and gave some names to other signals, so the net
# is taken from the map that matched the signals by value. The driver and
# the loads below serve only a name that the map does not hold.
proc root_net {name} {
    global eco_synth_pins eco_net_map
    set block [ord::get_db_block]
    if {[dict exists $eco_net_map $name]} {
        set net [$block findNet [dict get $eco_net_map $name]]
        if {$net eq "NULL"} {
            error "eco: no net [dict get $eco_net_map $name] in the database for $name"
        }
        return $net
    }
    if {[dict exists $eco_synth_pins $name]} {
        foreach {inst_name pin} [dict get $eco_synth_pins $name] {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                continue
            }
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                return [$iterm getNet]
            }
        }
    }
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        return $net
    }

    # Take the net that most of its loads still read, back through buffers
    # Repair rebuilt some cones, so the driver is gone while the loads remain.
    set votes {}
    set loads 0
    if {[dict exists $eco_synth_pins $name]} {
        foreach {inst_name pin} [dict get $eco_synth_pins $name] {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
                continue
            }
            set net [[$inst findITerm $pin] getNet]
            while {[set driver [net_driver $net]] ne "NULL" && [string match *dbITerm* $driver]
                   && [repeater [$driver getInst]] && ![inverter [$driver getInst]]} {
                set net [input_net [$driver getInst]]
            }
            dict incr votes [$net getName]
            incr loads
        }
    }
    if {[dict size $votes]} {
        set ranked [lsort -integer -decreasing -stride 2 -index 1 $votes]
        puts "eco: $name is [lindex $ranked 0] by [lindex $ranked 1] of $loads loads"
        return [$block findNet [lindex $ranked 0]]
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] eq $name} {
            return [$bterm getNet]
        }
    }
    error "eco: no net in the database carries $name"
}

# Find the net that a new cell drives in place of a removed one
# It is the net that the removed driver left, whatever repair named it.
proc driven_net {name} {
    global eco_synth_pins removed_outputs
    set block [ord::get_db_block]
    if {[dict exists $eco_synth_pins $name]} {
        foreach {inst_name pin} [dict get $eco_synth_pins $name] {
            if {[dict exists $removed_outputs "$inst_name/$pin"]} {
                set net [$block findNet [dict get $removed_outputs "$inst_name/$pin"]]
                if {$net ne "NULL"} {
                    return $net
                }
            }
        }
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# Find the pins of kept cells that the edit moves, before any cell goes
# Repair swapped like pins of some gates, so the pin is the one that reads
# the old signal, which need not be the pin of that name.
set moving {}
foreach change $eco_reconnect {
    lassign $change inst_name pin new_name old_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no cell $inst_name to reconnect"
    }
    set signal {}
    foreach net [same_signal_nets [root_net $old_name]] {
        dict set signal [$net getName] 1
    }
    set chosen [$inst findITerm $pin]
    set named [$chosen getNet]
    if {$named eq "NULL" || ![dict exists $signal [$named getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $signal [[$iterm getNet] getName]]
                && [lsearch -exact $moving $iterm] < 0} {
                puts "eco: $inst_name reads $old_name on [[$iterm getMTerm] getName], not $pin"
                set chosen $iterm
                break
            }
        }
    }
    lappend moving $chosen $new_name
}

# Remove the replaced registers
# Repair rebuilt, swapped and merged gates of the synthesized netlist in the
# layout, so the removed gates are not taken out by name. They go in the
# sweep below once nothing reads them, together with the gates that repair
# made of them. A removed scan flop hands its scan input to the flop or port
# that it fed.
set removed_scan 0
set removed_outputs {}
set removed_places {}
set already_gone {}
foreach name $eco_removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend already_gone $name
        continue
    }
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    set scan_pin [$inst findITerm SCD]
    if {$scan_pin ne "NULL"} {
        set scan_net [$scan_pin getNet]
        foreach target [scan_targets [[$inst findITerm Q] getNet]] {
            touch [$target getNet]
            $target disconnect
            $target connect $scan_net
            touch $scan_net
        }
        incr removed_scan
    }
    foreach iterm [$inst getITerms] {
        if {![supply $iterm]} {
            touch [$iterm getNet]
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict set removed_outputs "$name/[[$iterm getMTerm] getName]" [[$iterm getNet] getName]
        }
    }
    set clock_pin [$inst findITerm CLK]
    dict set removed_places $name [list [[$inst getMaster] getWidth] {*}[$inst getLocation] [$inst getOrient] \
        [expr {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" ? [[$clock_pin getNet] getName] : ""}]]
    odb::dbInst_destroy $inst
    dict unset start_status $name
}
puts "eco: removed $removed_scan registers"
if {[llength $already_gone]} {
    puts "eco: [llength $already_gone] gates to remove were rebuilt by repair already: $already_gone"
}

# Add the new nets
set added_set {}
foreach name $eco_added_nets {
    dict set added_set $name 1
}
foreach name $eco_added_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    odb::dbNet_create $block $name
}

# Add the new cells
# A flop takes its scan twin, as every flop of the block did, and its scan
# enable and chain are joined after placement.
set new_cells {}
set new_flops {}
set new_names {}
foreach cell $eco_cells {
    set master_name [dict get $cell master]
    if {[dict exists $scan_twins $master_name]} {
        set master_name [dict get $scan_twins $master_name]
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master [dict get $cell name]]
    if {$inst eq "NULL"} {
        error "eco: cannot add [dict get $cell name]"
    }
    dict for {pin name} [dict get $cell pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master_name has no pin $pin"
        }
        if {$pin eq "CLK" && [dict get $cell register] ne ""} {
            continue
        }
        if {[dict exists $added_set $name]} {
            set net [$block findNet $name]
        } elseif {[$iterm isOutputSignal]} {
            set net [driven_net $name]
            if {[net_driver $net] ne "NULL"} {
                error "eco: $name keeps its driver [[[net_driver $net] getInst] getName] beside [dict get $cell name]"
            }
        } else {
            set net [root_net $name]
        }
        $iterm connect $net
        touch $net
    }
    lappend new_cells $inst
    lappend new_names [$inst getName]
    if {[dict get $cell register] ne ""} {
        set gate_name [dict get $cell clock_gate]
        if {$gate_name ne ""} {
            set gate [$block findInst $gate_name]
            if {$gate eq "NULL" || [$gate findITerm GCLK] eq "NULL"} {
                error "eco: no clock gate $gate_name for [dict get $cell name]"
            }
            set source [[$gate findITerm GCLK] getNet]
        } else {
            set gate_name [dict get $cell clock_net]
            set source [root_net $gate_name]
        }
        lappend new_flops [list $inst $gate_name [$source getName]]
    }
}
set new_set {}
foreach name $new_names {
    dict set new_set $name 1
}
puts "eco: added [llength $new_cells] cells, [llength $new_flops] of them flops"

# Move the pins of kept cells that the edit reconnects
foreach {iterm name} $moving {
    touch [$iterm getNet]
    $iterm disconnect
    if {[dict exists $added_set $name]} {
        set net [$block findNet $name]
    } else {
        set net [root_net $name]
    }
    $iterm connect $net
    touch $net
}
puts "eco: reconnected [llength $eco_reconnect] pins of kept cells"

# Sweep logic left without loads
# Repair buffered some nets of the removed logic, or rebuilt some of its
# gates under new names, and those cells now drive nothing. Only cells that
# drive touched nets are looked at.
proc dead_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master findMTerm GCLK] ne "NULL"} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            incr outputs
            if {[$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
                return 0
            }
        }
    }
    expr {$outputs > 0}
}
set swept 0
set again 1
while {$again} {
    set again 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [load_count $net] > 0} {
            continue
        }
        set driver [net_driver $net]
        if {$driver ne "NULL" && [string match *dbITerm* $driver] && [dead_logic [$driver getInst]]} {
            set inst [$driver getInst]
            foreach iterm [$inst getITerms] {
                if {![supply $iterm]} {
                    touch [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
            incr swept
            set again 1
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}
puts "eco: swept $swept cells without loads"
set alive {}
foreach name $eco_removed {
    if {[$block findInst $name] ne "NULL"} {
        lappend alive $name
    }
}
puts "eco: [llength $alive] gates to remove still feed kept logic of the layout and stay: $alive"

# Check that every touched net with loads has one driver
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set drivers [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {[load_count $net] > 0 && $drivers == 0 && ![dict exists $added_set [$net getName]]} {
        error "eco: net $name has loads and no driver after the edit"
    }
}

# Put each new cell where its placed neighbours are
# A cell takes the mean place of the cells it shares nets with. Nets of more
# than 16 pins, such as resets, say little about place and are left out.
# Cells that meet only new cells take their mean in later rounds.
proc neighbours {inst} {
    global siblings
    set points {}
    if {[dict exists $siblings [$inst getName]]} {
        set points [dict get $siblings [$inst getName]]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [supply $iterm] || [llength [$net getITerms]] > 16} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"} {
                lappend points [centre $other_inst]
            }
        }
    }
    return $points
}

# A cell added again under a removed cell's name takes its place back
# The placement check of the sign-off then sees it unmoved.
set returned {}
foreach inst $new_cells {
    set name [$inst getName]
    if {[dict exists $removed_places $name]
        && [lindex [dict get $removed_places $name] 0] == [[$inst getMaster] getWidth]} {
        lassign [dict get $removed_places $name] width x y orient clock
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set returned $name $clock
    } else {
        $inst setPlacementStatus NONE
    }
}
puts "eco: [dict size $returned] cells take the place of the removed cell of their name"
# A new flop also leans to the start flops of its register, which sit by
# the leaves of its clock gate.
proc register_stem {name} {
    if {[regexp {^(.*)\\\[\d+\\\]\$} $name -> stem]} {
        return $stem
    }
    return ""
}
set stems {}
foreach item $new_flops {
    set name [[lindex $item 0] getName]
    dict lappend stems [register_stem $name] $name
}
set siblings {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set stem [register_stem $name]
    if {$stem ne "" && [dict exists $stems $stem] && [dict exists $start_status $name]} {
        foreach flop [dict get $stems $stem] {
            dict lappend siblings $flop [centre $inst]
        }
    }
}
puts "eco: [dict size $siblings] new flops have start flops of their register"

set placed_now {-}
while {[llength $placed_now]} {
    set placed_now {}
    foreach inst $new_cells {
        if {[$inst getPlacementStatus] ne "NONE"} {
            continue
        }
        set points [neighbours $inst]
        if {[llength $points]} {
            set x 0
            set y 0
            foreach point $points {
                incr x [lindex $point 0]
                incr y [lindex $point 1]
            }
            lappend placed_now [list $inst [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
    }
    foreach item $placed_now {
        lassign $item inst x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
set placed_new [lmap inst $new_cells {expr {[$inst getPlacementStatus] eq "NONE" ? [continue] : [centre $inst]}}]
set lost 0
foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
        set x [expr {[tcl::mathop::+ {*}[lmap point $placed_new {lindex $point 0}]] / [llength $placed_new]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $placed_new {lindex $point 1}]] / [llength $placed_new]}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr lost
    }
}
puts "eco: [expr {[llength $new_cells] - $lost}] new cells placed by their neighbours, $lost at the mean of the others"

# Settle the new cells between their neighbours
# Rounds of moving every new cell to the mean of its neighbours shorten the
# wires of chains of new cells, which the first pass strings out.
for {set round 0} {$round < 20} {incr round} {
    set moves {}
    foreach inst $new_cells {
        if {[dict exists $returned [$inst getName]]} {
            continue
        }
        set points [neighbours $inst]
        if {[llength $points]} {
            lappend moves $inst [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        }
    }
    foreach {inst x y} $moves {
        set box [$inst getBBox]
        $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    }
}

# Legalize the new cells with every other cell locked
proc lock_start_cells {} {
    global start_status
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
proc legalize {} {
    global max_displacement
    lock_start_cells
    detailed_placement -max_displacement $max_displacement
}
legalize

# Hang each new flop on a leaf of its register's clock gate
# A leaf takes loads up to the fanout limit of 8. Flops that find no leaf
# with room within 80 um get new leaf buffers of that gate, up to eight flops
# each, under the branch that drives the nearest leaf.
proc clock_leaves {net} {
    set leaves {}
    foreach candidate [same_signal_nets $net] {
        set sinks 0
        foreach iterm [$candidate getITerms] {
            if {![$iterm isOutputSignal] && ![supply $iterm] && ![repeater [$iterm getInst]]} {
                incr sinks
            }
        }
        if {$sinks} {
            lappend leaves $candidate
        }
    }
    return $leaves
}

set leaf_reach [expr {80 * $dbu}]
set clock_report {}
set waiting {}
set new_leaves {}
foreach item $new_flops {
    lassign $item flop gate_name source_name
    set best ""
    if {[dict exists $returned [$flop getName]]} {
        set leaf [$block findNet [dict get $returned [$flop getName]]]
        if {$leaf ne "NULL" && [load_count $leaf] < 8 && [lsearch -exact [lmap net [clock_leaves [$block findNet $source_name]] {$net getName}] [$leaf getName]] >= 0} {
            [$flop findITerm CLK] connect $leaf
            touch $leaf
            lappend clock_report [list [$flop getName] $gate_name [$leaf getName] [[net_driver $leaf] getInst] existing]
            continue
        }
    }
    foreach leaf [clock_leaves [$block findNet $source_name]] {
        set driver [net_driver $leaf]
        if {[load_count $leaf] >= 8 || ![string match *dbITerm* $driver]} {
            continue
        }
        set gap [distance [centre [$driver getInst]] [centre $flop]]
        if {$gap <= $leaf_reach && ($best eq "" || $gap < [lindex $best 1])} {
            set best [list $leaf $gap]
        }
    }
    if {$best ne ""} {
        set leaf [lindex $best 0]
        [$flop findITerm CLK] connect $leaf
        touch $leaf
        lappend clock_report [list [$flop getName] $gate_name [$leaf getName] [[net_driver $leaf] getInst] existing]
    } else {
        dict lappend waiting [list $gate_name $source_name] $flop
    }
}

dict for {source flops} $waiting {
    lassign $source gate_name source_name
    while {[llength $flops]} {
        set seed [lindex $flops 0]
        set ranked [lsort -integer -index 1 [lmap flop $flops {list $flop [distance [centre $seed] [centre $flop]]}]]
        set group [lmap item [lrange $ranked 0 7] {lindex $item 0}]
        set flops [lmap item [lrange $ranked 8 end] {lindex $item 0}]

        # Take the branch of the nearest leaf that has room for one more buffer
        set x 0
        set y 0
        foreach flop $group {
            incr x [lindex [centre $flop] 0]
            incr y [lindex [centre $flop] 1]
        }
        set spot [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
        set branch ""
        foreach leaf [clock_leaves [$block findNet $source_name]] {
            set leaf_buffer [[net_driver $leaf] getInst]
            set parent [input_net $leaf_buffer]
            if {[load_count $parent] >= 8} {
                continue
            }
            set gap [distance [centre $leaf_buffer] $spot]
            if {$branch eq "" || $gap < [lindex $branch 1]} {
                set branch [list $parent $gap [[$leaf_buffer getMaster] getName]]
            }
        }
        if {$branch eq ""} {
            error "eco: no branch of $gate_name has room for a new leaf buffer"
        }
        lassign $branch parent gap master_name
        set count [llength $new_leaves]
        set suffix [string map {. _ \\ {} [ _ ] _} $gate_name]
        set buffer [odb::dbInst_create $block [$db findMaster $master_name] "clkbuf_eco_${count}_$suffix"]
        set leaf [odb::dbNet_create $block "clknet_eco_${count}_$suffix"]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $leaf
        touch $parent
        touch $leaf
        $buffer setLocation {*}$spot
        $buffer setPlacementStatus PLACED
        lappend new_cells $buffer
        lappend new_names [$buffer getName]
        dict set new_set [$buffer getName] 1
        lappend new_leaves [list [$buffer getName] $master_name $gate_name [$parent getName] [llength $group]]
        foreach flop $group {
            [$flop findITerm CLK] connect $leaf
            lappend clock_report [list [$flop getName] $gate_name [$leaf getName] $buffer new]
        }
    }
}
puts "eco: [llength $clock_report] flops clocked, [llength $new_leaves] new leaf buffers"
foreach item $new_leaves {
    lassign $item name master_name gate_name parent loads
    puts "eco: new leaf buffer $name ($master_name) of $gate_name under $parent, $loads flops"
}
if {[llength $new_leaves]} {
    legalize
}

# Join each pin on an existing signal to the nearest copy of it with room
# Repair buffered wide nets into trees, and a new load belongs on the branch
# next to it rather than at the root. Only copies that the start layout
# drives count, since a copy made by the edit's own repeaters can lie behind
# the very pin being joined and would close a loop.
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [supply $iterm] || [$iterm isOutputSignal] || [$net getSigType] eq "CLOCK"
            || [dict exists $added_set [$net getName]]} {
            continue
        }
        set nearest ""
        set roomy ""
        foreach candidate [same_signal_nets $net] {
            set driver [net_driver $candidate]
            if {$driver eq "NULL" || ![string match *dbITerm* $driver]
                || [dict exists $new_set [[$driver getInst] getName]]} {
                continue
            }
            set gap [distance [centre [$driver getInst]] [centre $inst]]
            if {$nearest eq "" || $gap < [lindex $nearest 1]} {
                set nearest [list $candidate $gap]
            }
            if {[load_count $candidate] < 8 && $gap <= $leaf_reach && ($roomy eq "" || $gap < [lindex $roomy 1])} {
                set roomy [list $candidate $gap]
            }
        }
        set chosen [lindex [expr {$roomy ne "" ? $roomy : ($nearest ne "" ? $nearest : [list $net])}] 0]
        if {$chosen ne $net} {
            $iterm disconnect
            $iterm connect $chosen
            touch $chosen
        }
    }
}

# Make the new flops scan flops
# Each takes the scan enable of the nearest scan flop whose enable net has
# room, and goes into the chain of the nearest clk flop, just ahead of it.
set chain_of {}
set index 0
foreach flops $chains_before {
    foreach name $flops {
        dict set chain_of $name $index
    }
    incr index
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $new_set [$inst getName]]} {
        lappend scan_flops [list $inst {*}[centre $inst]]
    }
}
set scan_report {}
foreach item $new_flops {
    set flop [lindex $item 0]
    set here [centre $flop]
    set ranked [lsort -integer -index 1 [lmap other $scan_flops {
        list [lindex $other 0] [distance $here [lrange $other 1 2]]
    }]]
    set enable ""
    set next ""
    foreach other $ranked {
        set other_inst [lindex $other 0]
        set other_enable [[$other_inst findITerm SCE] getNet]
        if {$enable eq "" && [load_count $other_enable] < 8} {
            set enable $other_enable
        }
        set chain [dict get $chain_of [$other_inst getName]]
        if {$next eq "" && [dict get $domains $chain] eq "clk"} {
            set next [list $other_inst $chain [lindex $other 1]]
        }
        if {$enable ne "" && $next ne ""} {
            break
        }
    }
    [$flop findITerm SCE] connect $enable
    touch $enable

    lassign $next follower chain gap
    set scan_input [$follower findITerm SCD]
    set previous [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect [[$flop findITerm Q] getNet]
    [$flop findITerm SCD] connect $previous
    touch $previous
    touch [[$flop findITerm Q] getNet]
    dict set chain_of [$flop getName] $chain
    lappend scan_flops [list $flop {*}$here]
    lappend scan_report [format "eco: %s into chain %d ahead of %s, %.1f um, enable %s" \
        [$flop getName] $chain [$follower getName] [micron $gap] [$enable getName]]
}
foreach line $scan_report {
    puts $line
}

# Trace the chains again and write the stitching report
set chains_after [trace_chains $scan_chains]
set out [open $eco_build/stitch.log w]
set index 0
foreach before $chains_before after $chains_after {
    set domain [dict get $domains $index]
    set line [format "scan: chain %d on %s, %d flops, %s to %s" $index $domain [llength $after] \
        [[lindex $after 0] getName] [[lindex $after end] getName]]
    puts $out $line
    puts $line
    puts [format "eco: chain %d on %s, %d flops before, %d after" $index $domain [llength $before] [llength $after]]
    incr index
}
foreach line $scan_report {
    puts $out $line
}
close $out
set out [open $eco_reports/chains.tsv w]
puts $out "chain\tdomain\tbefore\tafter"
set index 0
foreach before $chains_before after $chains_after {
    puts $out [join [list $index [dict get $domains $index] [llength $before] [llength $after]] \t]
    incr index
}
close $out

# Open the nets whose pins changed for routing
# A net that the edit touched but left with its own pins, such as a tree
# root that a new load left again for a nearer branch, keeps its wires.
set opened 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} {
        dict unset touched $name
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr opened
    }
}
puts "eco: [dict size $touched] nets with changed pins, $opened of them lose their wires"
global_route -end_incremental
estimate_parasitics -global_routing
report_stage eco_edit

# Repair slew and hold on the new paths only
# Every cell and net that the edit left alone is marked dont_touch for the
# repairs, so that they buffer and size only new cells and touched nets.
set held_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $new_set [$inst getName]]} {
        $inst setDoNotTouch 1
        incr held_cells
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![dict exists $added_set [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "eco: $held_cells cells and [llength $held_nets] nets held for the repairs"
foreach item $new_leaves {
    set clock_net [[[$block findInst [lindex $item 0]] findITerm X] getNet]
    $clock_net setDoNotTouch 1
    lappend held_nets $clock_net
}

set cells_before [llength [$block getInsts]]
global_route -start_incremental
repair_design

# Aim the new paths at 1.1 ns of setup slack
# The ECO must keep 0.65 ns, and the sign-off extraction read the new paths
# through the loop filter about 0.14 ns worse than the flow's; aimed at
# 0.9 ns they signed off at 0.70 ns. Only new cells and touched nets may
# change, so the repair sizes and buffers the new logic alone.
repair_timing -setup -skip_cell_moves -setup_margin 1.1
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -skip_cell_moves
legalize
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
puts "eco: repairs added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Release the start cells to their own state
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}
check_placement -verbose

# Route the repaired nets globally
global_route -end_incremental
estimate_parasitics -global_routing

# Keep the new flops' clock leaves for the timing report
set out [open $eco_build/clock_leaves.tcl w]
puts $out "set eco_clocked {"
foreach item $clock_report {
    lassign $item flop_name gate_name leaf_name buffer kind
    puts $out "    [list [list $flop_name $gate_name $leaf_name [$buffer getName] $kind]]"
}
puts $out "}"
puts $out "set eco_new_leaves {"
foreach item $new_leaves {
    puts $out "    [list $item]"
}
puts $out "}"
close $out

# Keep the removed filler places for the routing stage
set out [open $eco_build/fillers.tcl w]
puts $out "set start_fillers {"
foreach filler $fillers {
    puts $out "    [list $filler]"
}
puts $out "}"
close $out

report_stage eco_place
write_db $eco_build/eco_place.odb.tmp
file rename -force $eco_build/eco_place.odb.tmp $eco_build/eco_place.odb
puts "stage: saved $eco_build/eco_place.odb"
