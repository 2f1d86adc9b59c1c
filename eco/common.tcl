# ECO procedures shared by its stages

set eco_build $::env(ECO_BUILD)
set eco_reports $eco_build/reports
file mkdir $eco_reports

proc micron {value} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double($value) / $dbu}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc inverter {inst} {
    string match sg13g2_inv_* [[$inst getMaster] getName]
}

proc supply {iterm} {
    expr {[$iterm getSigType] in {POWER GROUND}}
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_driver {net} {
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
    return NULL
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![supply $iterm]} {
            incr count
        }
    }
    return $count
}

# Find the nets that carry the same signal as a net
# The walk goes forward through buffers and delay cells, and through pairs
# of inverters, which is how repair copies a signal.
proc same_signal_nets {net} {
    set found [list $net]
    set queue [list [list $net 0]]
    set seen([$net getId]) 1
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item current inverted
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal] || [supply $iterm]} {
                continue
            }
            set inst [$iterm getInst]
            if {![repeater $inst]} {
                continue
            }
            set out [output_iterm $inst]
            if {$out eq "NULL" || [$out getNet] eq "NULL"} {
                continue
            }
            set next [$out getNet]
            if {[info exists seen([$next getId])]} {
                continue
            }
            set seen([$next getId]) 1
            set parity [expr {$inverted ^ [inverter $inst]}]
            if {!$parity} {
                lappend found $next
            }
            lappend queue [list $next $parity]
        }
    }
    return $found
}

# Find the scan pins or the port that a net reaches through repeaters
proc scan_targets {net} {
    set targets {}
    set queue [list $net]
    set seen([$net getId]) 1
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend targets $bterm
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend targets $iterm
                continue
            }
            set inst [$iterm getInst]
            if {![repeater $inst]} {
                continue
            }
            set out [output_iterm $inst]
            if {$out ne "NULL" && [$out getNet] ne "NULL" && ![info exists seen([[$out getNet] getId])]} {
                set seen([[$out getNet] getId]) 1
                lappend queue [$out getNet]
            }
        }
    }
    return $targets
}

# Trace every chain from its scan input to its scan output
proc trace_chains {count} {
    global scan_in scan_out
    set block [ord::get_db_block]
    set chains {}
    for {set index 0} {$index < $count} {incr index} {
        set net [[$block findBTerm "$scan_in\[$index\]"] getNet]
        set flops {}
        while 1 {
            set targets [scan_targets $net]
            set scan_pins {}
            set ports {}
            foreach target $targets {
                if {[string match *dbITerm* $target]} {
                    lappend scan_pins $target
                } else {
                    lappend ports [$target getName]
                }
            }
            if {[llength $scan_pins] == 1} {
                set flop [[lindex $scan_pins 0] getInst]
                lappend flops $flop
                set net [[$flop findITerm Q] getNet]
                continue
            }
            if {[llength $scan_pins] == 0 && $ports eq [list "$scan_out\[$index\]"]} {
                break
            }
            error "eco: chain $index breaks after [llength $flops] flops at [$net getName] (ports {$ports}, [llength $scan_pins] scan pins)"
        }
        lappend chains $flops
    }
    return $chains
}

# Chain domains from the stitching report of the base
proc chain_domains {file} {
    set domains {}
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {[regexp {^scan: chain (\d+) on (\S+),} $line -> index domain]} {
            dict set domains $index $domain
        }
    }
    close $in
    return $domains
}

# Clock arrival of a register's clock pin, midway between early and late
proc clock_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}
