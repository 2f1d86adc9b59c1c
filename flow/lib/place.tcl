# Placement stage

source flow/lib/common.tcl
load_stage pdn
source flow/lib/reports.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place globally, timing-driven
global_placement -timing_driven -density $place_density

# Stitch the scan chains by location
source flow/lib/scan_stitch.tcl

# Take the buffer trees off the constant nets
# Timing-driven placement buffers the one tie-high net of synthesis out to
# every RESET_B pin of the flops without reset, a tree of some 900 cells
# across the core. Each constant load goes back to a tie cell of its own, and
# the repair below merges neighbouring ties up to the fanout limit.
proc driven_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc constant_tree {net value} {
    upvar tree tree loads loads
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [driven_net $inst]
        if {[regexp {^sg13g2_(buf|inv)_} $master] && $output ne "NULL" && [llength [$output getBTerms]] == 0} {
            lappend tree $inst
            constant_tree $output [expr {[string match sg13g2_inv_* $master] ? !$value : $value}]
        } else {
            lappend loads $iterm $value
        }
    }
}

set tree {}
set loads {}
set tie_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_tiehi sg13g2_tielo}} {
        set value [expr {$master eq "sg13g2_tiehi"}]
        dict set tie_nets $value [driven_net $inst]
        constant_tree [driven_net $inst] $value
    }
}
foreach {iterm value} $loads {
    if {[$iterm getNet] ne [dict get $tie_nets $value]} {
        $iterm disconnect
        $iterm connect [dict get $tie_nets $value]
    }
}
foreach inst $tree {
    set output [driven_net $inst]
    odb::dbInst_destroy $inst
    if {[llength [$output getITerms]] == 0} {
        odb::dbNet_destroy $output
    }
}
puts "ties: took [llength $tree] cells off the constant nets"
repair_tie_fanout

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
buffer_direct_inputs

# Buffer the scan enable
# Case analysis holds scan_en, so the repair below would leave its net
# unbuffered. Freeing it for the repair gives it a tree under the fanout limit.
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports $scan_enable]

report_stage place_global
save_stage place_global
write_verilog $build/place_global.v

# Legalize
detailed_placement -max_displacement $max_displacement
check_placement -verbose
optimize_mirroring

estimate_parasitics -placement
report_stage place
save_stage place 1
