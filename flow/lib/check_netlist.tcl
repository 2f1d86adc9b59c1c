# Netlist, parasitics and constraints read back together

set top $env(TOP)
set views $env(VIEWS)
set mode $env(VIEW_MODE)
set constraints $env(VIEW_SDC)

foreach library $env(LIBERTY) {
    read_liberty $library
}
read_verilog $views/$top.v
link_design $top
read_spef $env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $constraints

# Find drivers without parasitics
# A driver that reaches no load, such as an unused SRAM output, has no wire.
with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
}
set unannotated 0
set loaded {}
foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        incr unannotated
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            lappend loaded $name
        }
    }
}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set out [open $env(VIEW_WORK)/netlist_${mode}_[file rootname [file tail $constraints]].tsv w]
puts $out [join [list $mode [format %.4f $setup] [format %.4f $hold] $unannotated [llength $loaded] {*}$loaded] \t]
close $out
puts [format "views: %s from the netlist views and %s: setup wns %.3f, hold wns %.3f, %d drivers without parasitics, %d of them loaded" \
    $mode [file tail $constraints] $setup $hold $unannotated [llength $loaded]]
