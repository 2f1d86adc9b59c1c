# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

# Find the clock ports behind a net
# The walk goes back through buffers, the test clock muxes and the clock
# gates' clock pins, and stops at registers.
proc clock_ports {net} {
    global clock_port_cache
    set key [$net getName]
    if {[info exists clock_port_cache($key)]} {
        return $clock_port_cache($key)
    }
    set clock_port_cache($key) {}
    set ports {}
    set driver [driver_of $net]
    if {$driver eq ""} {
    } elseif {[string match "*dbBTerm*" $driver]} {
        set ports [list [$driver getName]]
    } else {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master findMTerm GCLK] ne "NULL"} {
            set inputs [list [$inst findITerm CLK]]
        } elseif {[$master isSequential]} {
            set inputs {}
        } else {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
        }
        foreach iterm $inputs {
            set input_net [$iterm getNet]
            if {$input_net ne "NULL"} {
                lappend ports {*}[clock_ports $input_net]
            }
        }
    }
    set clock_port_cache($key) [lsort -unique $ports]
    return $clock_port_cache($key)
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sort scan flops by domain
set domain_flops [dict create]
foreach domain $scan_domains {
    dict set domain_flops $domain {}
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
        continue
    }
    set ports [clock_ports [[$inst findITerm CLK] getNet]]
    set domains {}
    foreach port $ports {
        if {$port in $scan_domains} {
            lappend domains $port
        }
    }
    if {[llength $domains] != 1} {
        error "scan: [$inst getName] has clock ports {$ports}, not one of {$scan_domains}"
    }
    dict lappend domain_flops [lindex $domains 0] $inst
    set flop_domain([$inst getName]) [lindex $domains 0]
}

# Mark synchronizer first stages
# A chain must not end on one, or its output port would read a signal that
# has not passed the synchronizer.
foreach {domain flops} $domain_flops {
    foreach inst $flops {
        set first_stage([$inst getName]) 0
        set net [[$inst findITerm D] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
            continue
        }
        set source [[$driver getInst] getName]
        if {[info exists flop_domain($source)] && $flop_domain($source) ne $domain} {
            set first_stage([$inst getName]) 1
        }
    }
}

# Share the chains between the domains by flop count
set total 0
foreach {domain flops} $domain_flops {
    incr total [llength $flops]
}
set shares {}
set given 0
foreach {domain flops} $domain_flops {
    set share [expr {max(1, int(round(double($scan_chains) * [llength $flops] / $total)))}]
    dict set shares $domain $share
    incr given $share
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing [dict map {domain flops} $domain_flops {llength $flops}]] 0]
dict incr shares $largest [expr {$scan_chains - $given}]

# Order each domain in slabs by x, up the west half and down the east half
# Each chain then starts and ends near the south edge, where its ports are.
set band [expr {30 * $dbu}]
set chains {}
foreach {domain flops} $domain_flops {
    set placed {}
    foreach inst $flops {
        lappend placed [list $inst {*}[centre $inst]]
    }
    set placed [lsort -integer -index 1 $placed]
    set count [dict get $shares $domain]
    set size [expr {int(ceil(double([llength $placed]) / $count))}]
    for {set k 0} {$k < $count} {incr k} {
        set slab [lrange $placed [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
        set half [expr {[llength $slab] / 2}]
        set order {}
        foreach {part direction} [list [lrange $slab 0 [expr {$half - 1}]] up [lrange $slab $half end] down] {
            set rows {}
            foreach item $part {
                lassign $item inst x y
                dict lappend rows [expr {$y / $band}] $item
            }
            set keys [lsort -integer [dict keys $rows]]
            if {$direction eq "down"} {
                set keys [lreverse $keys]
            }
            set turn 0
            foreach key $keys {
                set row [lsort -integer -index 1 [dict get $rows $key]]
                if {$turn} {
                    set row [lreverse $row]
                }
                set turn [expr {!$turn}]
                foreach item $row {
                    lappend order [lindex $item 0]
                }
            }
        }
        if {$first_stage([[lindex $order end] getName])} {
            set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
        }
        lappend chains [list $domain $order]
    }
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# Stitch the chains
# The RTL ties each scan output low, so the port leaves its tie net first and
# a tie cell that drives nothing else goes with it.
set index 0
foreach chain $chains {
    lassign $chain domain order
    set in_net [port_net "$scan_in\[$index\]"]
    set out_port [$block findBTerm "$scan_out\[$index\]"]
    set tie_net [$out_port getNet]
    if {$tie_net ne "NULL"} {
        $out_port disconnect
        set loads 0
        foreach iterm [$tie_net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }
    set previous $in_net
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }
    $out_port connect $previous
    puts [format "scan: chain %d on %s, %d flops, %s to %s" $index $domain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr index
}
