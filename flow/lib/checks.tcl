# Flow gates on the placed design

source flow/lib/common.tcl
set mode $::env(CHECK_MODE)
read_libraries
read_db $build/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
    global failures
    puts "check: FAIL $text"
    incr failures
}

# Record every object query that matches nothing
# Each query of the SDC goes through a wrapper while the file is read, so a
# name that matches nothing is caught even where the reader only warns.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set unmatched {}
foreach query $queries {
    rename $query ::checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::checked_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_modes $mode
foreach query $queries {
    rename $query {}
    rename ::checked_$query $query
}
foreach item $unmatched {
    fail "$mode: constraint matches nothing: $item"
}
puts "check: $mode constraints read, [llength $unmatched] queries matched nothing"

# List the unconstrained endpoints
# An endpoint may go untimed in one mode if another mode times it, so this
# mode's list is written out and the lists of all modes are compared after.
set_parasitics_model
estimate_parasitics -placement
with_output_to_variable endpoint_text {
    check_setup -verbose -unconstrained_endpoints
}
set endpoints {}
foreach line [split $endpoint_text "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        lappend endpoints $name
    }
}
set out [open $reports/unconstrained_$mode.txt w]
puts -nonewline $out [join [lsort -unique $endpoints] "\n"]
close $out
puts "check: $mode leaves [llength $endpoints] endpoints unconstrained"

# Check clocks and loops
with_output_to_variable clock_text {
    check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $clock_text] ne ""} {
    fail "$mode: check_setup:\n$clock_text"
}

# Check the macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % 5 || $y % 5} {
        fail "macro $name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {$first eq $second} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}
puts "check: [llength $macros] macros checked"

# Check every supply pin
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open
            if {$open <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
        fail "check_power_grid $net_name: $message"
    }
}

# Check that the grid reaches each macro's supply pins
foreach inst $macros {
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
        set vias 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} {
                    continue
                }
                if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                    set bottom [expr {[$shape getTechVia] ne "NULL" ? [[$shape getTechVia] getBottomLayer] : [[$shape getBlockVia] getBottomLayer]}]
                    if {[$bottom getName] eq "Metal4"} {
                        incr vias
                    }
                }
            }
        }
        if {$vias == 0} {
            fail "macro [$inst getName] has no grid via on its $net_name pins"
        }
    }
}
puts "check: supplies checked, $open pins off their nets"

if {$failures} {
    puts "check: $mode FAILED with $failures faults"
    exit 1
}
puts "check: $mode passed"
